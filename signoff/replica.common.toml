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

[[mode]]
name = "func"
sdc = ["constraints/replica.sdc"]

[[mode]]
name = "resync"
sdc = ["constraints/replica.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replica.sdc"]

# PORT BUDGETS
# Derived in the specification (Budgets, replica ports) from the chip's bus,
# GPIO and interrupt budgets, the top's wiring and the replica-to-replica
# paths of rotation and copy.

[[timing.port]]
name = ["bus_ad_out*", "bus_ad_oe*", "bus_ale", "bus_oe_n", "bus_we_n", "bus_cs_n*"]
output_ns = [0.0, 9.6]

[[timing.port]]
name = ["bus_ad_in*", "bus_wait_n", "gpio_in*", "irq_in*"]
input_ns = [0.0, 16.2]

[[timing.port]]
name = ["gpio_out*", "gpio_oe*"]
output_ns = [0.0, 16.3]

[[timing.port]]
name = ["scan_in*", "bist_i_din*", "bist_d_din*"]
modes = ["func", "resync"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in*", "bist_i_din*", "bist_d_din*"]
modes = ["shift"]
input_ns = [0.0, 28.0]

[[timing.port]]
name = ["rot_out*", "scan_out*", "bist_i_dout*", "bist_d_dout*"]
modes = ["func", "resync"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["rot_out*", "scan_out*", "bist_i_dout*", "bist_d_dout*"]
modes = ["shift"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "*"
modes = ["func", "resync"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30
