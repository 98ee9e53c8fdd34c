# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# PAD RING
# The pad cells are the kit's, read through the run-time copy of the kit's pad LEF that the layout was made with:
# it gives the corner cell's pins the bands that join the I/O supply rings of its two edges. The bond pads are the
# flow platform's, with a Liberty cell of no arcs.
[[macro]]
name = "sg13g2_Corner"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIn"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadInOut16mA"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadVss"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = "tb/pad_models.v"

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "build/rosefinch/io_views/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = "tb/pad_models.v"

[[macro]]
name = "bondpad_70x70"
lef = "build/rosefinch/io_views/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "build/rosefinch/io_views/bondpad_70x70.lib", typical = "build/rosefinch/io_views/bondpad_70x70.lib", fast = "build/rosefinch/io_views/bondpad_70x70.lib" }
model = "checks/bondpad_70x70.v"

# PORTS
# The board drives a bidirectional pin at least as hard as the kit's 30 mA pad,
# whose edges into the 10 pF board load stay within the input pad's tables.
[[timing.port]]
name = ["bus_ad*", "gpio*"]
driver = "sg13g2_IOPadInOut30mA"

# Manufacturing test: the tester launches and samples 10 ns from the edges of
# the 40 ns clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# BOARD LOADS AND THE FORWARDED CLOCK
# The 10 pF board load lies above the output and bidirectional pads' own capacitance limits (0.7 to 2.6 pF at the
# slow corner), while their delay tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = [
  "u_pad_bus_ad_0.u_io/pad",
  "u_pad_bus_ad_1.u_io/pad",
  "u_pad_bus_ad_2.u_io/pad",
  "u_pad_bus_ad_3.u_io/pad",
  "u_pad_bus_ad_4.u_io/pad",
  "u_pad_bus_ad_5.u_io/pad",
  "u_pad_bus_ad_6.u_io/pad",
  "u_pad_bus_ad_7.u_io/pad",
  "u_pad_bus_ad_8.u_io/pad",
  "u_pad_bus_ad_9.u_io/pad",
  "u_pad_bus_ad_10.u_io/pad",
  "u_pad_bus_ad_11.u_io/pad",
  "u_pad_bus_ad_12.u_io/pad",
  "u_pad_bus_ad_13.u_io/pad",
  "u_pad_bus_ad_14.u_io/pad",
  "u_pad_bus_ad_15.u_io/pad",
  "u_pad_bus_ale.u_io/pad",
  "u_pad_bus_clk_out.u_io/pad",
  "u_pad_bus_cs_n_0.u_io/pad",
  "u_pad_bus_cs_n_1.u_io/pad",
  "u_pad_bus_oe_n.u_io/pad",
  "u_pad_bus_we_n.u_io/pad",
  "u_pad_err.u_io/pad",
  "u_pad_gpio_0.u_io/pad",
  "u_pad_gpio_1.u_io/pad",
  "u_pad_gpio_2.u_io/pad",
  "u_pad_gpio_3.u_io/pad",
  "u_pad_gpio_4.u_io/pad",
  "u_pad_gpio_5.u_io/pad",
  "u_pad_gpio_6.u_io/pad",
  "u_pad_gpio_7.u_io/pad",
  "u_pad_gpio_8.u_io/pad",
  "u_pad_gpio_9.u_io/pad",
  "u_pad_gpio_10.u_io/pad",
  "u_pad_gpio_11.u_io/pad",
  "u_pad_gpio_12.u_io/pad",
  "u_pad_gpio_13.u_io/pad",
  "u_pad_gpio_14.u_io/pad",
  "u_pad_gpio_15.u_io/pad",
  "u_pad_spi_miso.u_io/pad",
]
reason = "Each output or bidirectional pad drives the 10 pF board load, which lies within its delay tables but above its capacitance limit."

# The forwarded clock's register is clocked from the root of the clock tree, ahead of the other registers, so that
# bus_clk_out leaves early enough for the bus input budget, and its edge is the reference of every bus pin.
[[timing.offset]]
name = ["u_clock_reset.bus_clk_out_q$_DFF_PN0_"]
reason = "The forwarded clock register takes its clock from the tree's root, so that bus_clk_out leads the bus pins it times."


# CROSSINGS
# The SPI frame logic runs on spi_sck, asynchronous to clk. Levels and toggles
# cross through two-flop synchronizers, and the data they announce is held
# until the other side has seen them.
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_port.frame_q[0]"]
reason = "read request from the SPI frame logic, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_registers.u_cs_sync.u_stage1"]
reason = "chip select pin into the data pin of the synchronizer's first stage, a scan flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_port.held_q"]
to = ["u_spi_registers.u_write_sync.u_stage1"]
reason = "write toggle, held with its command and data until the next frame"

[[crossing]]
scheme = "qualified"
from = ["u_spi_port.held_q"]
to = ["u_spi_registers.command_q", "u_spi_registers.frame_data_q"]
reason = "command and write data, held by the chip reset only and taken after the synchronized write toggle has changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_registers.state_q"]
to = ["u_spi_port.u_ack_sync.u_stage1"]
reason = "read acknowledge toggle into the SPI domain"

[[crossing]]
scheme = "qualified"
from = ["u_spi_registers.frame_data_q"]
to = ["u_spi_port.frame_q"]
reason = "read data, written by the clk side eight SCK periods before the frame loads it, after the acknowledge toggle"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_reset_sync.stage2_q"]
to = ["u_spi_port.frame_q", "u_spi_port.held_q", "u_spi_port.u_ack_sync.u_stage1", "u_spi_port.u_ack_sync.stage2_q"]
reason = "the chip reset clears the SPI frame logic asynchronously; spi_sck is idle at its release, and a frame under way then is dropped by the clk side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["resync"]
from = ["rst_n"]
reason = "resync is func with the rotate enable held at 1 by case analysis, which ties the sequencer's rotate register into the reset's fan-out; the reset reaches the same synchronizer as in func"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the reset directly"
