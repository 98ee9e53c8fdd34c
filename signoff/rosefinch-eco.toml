include = ["signoff/rosefinch.limits.toml", "signoff/rosefinch.common.toml"]
design = "build/rosefinch-eco/design.json"

# Release 1.1, the scrub, as a functional ECO on release 1.0's routed chip. make eco-source writes the patched copy
# and its design description, and make eco the layout.
[files]
synth = "build/rosefinch-eco/synth/synth.v"
def = "build/rosefinch-eco/final.def"
gds = "build/rosefinch-eco/final.gds"

[[mode]]
name = "func"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "resync"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

# The release 1.0 bench's twelve runs fill the bench, so the scrub's runs come as a second bench of the same top.
[[extra_bench]]
top = "rosefinch_tb"
files = [
  "build/rosefinch-eco/src/tb/rv32_model.sv",
  "build/rosefinch-eco/src/tb/bus_model.sv",
  "build/rosefinch-eco/src/tb/spi_master.sv",
  "build/rosefinch-eco/src/tb/rosefinch_tb.sv",
]
plusargs = ["+test=scrub", "+test=scrub_conflicts"]
timescale = "1ns/1ps"
