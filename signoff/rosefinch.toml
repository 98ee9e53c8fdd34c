include = "signoff/rosefinch.limits.toml"
design = "design.json"

[files]
synth = "build/rosefinch/synth.v"
def = "build/rosefinch/final.def"
gds = "build/rosefinch/final.gds"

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

[[macro]]
name = "replica"
lef = "build/replica/views/replica.lef"
gds = "build/replica/final.gds"
lib = { slow = "build/replica/views/replica_slow.lib", typical = "build/replica/views/replica_typ.lib", fast = "build/replica/views/replica_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rosefinch.sdc"]

[[mode]]
name = "resync"
sdc = ["constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosefinch.sdc"]

# PORTS
# The board drives a bidirectional pin through a pad like the chip's own, since
# a small buffer into the 10 pF board load would take most of the input budget.
[[timing.port]]
name = ["bus_ad*", "gpio*"]
driver = "sg13g2_IOPadInOut16mA"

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
