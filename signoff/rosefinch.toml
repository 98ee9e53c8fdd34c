include = ["signoff/rosefinch.limits.toml", "signoff/rosefinch.common.toml"]
design = "design.json"

[files]
synth = "build/rosefinch/synth.v"
def = "build/rosefinch/final.def"
gds = "build/rosefinch/final.gds"

# The replica as hardened for this chip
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

# SECOND BENCH
# The scrub's runs count 2^20-cycle intervals, so they stay out of the bench and gate-level checks and run in coverage
# and mutants; make scrub-bench and make scrub-netlist-bench run them on the RTL and the netlists.
[[extra_bench]]
top = "rosefinch_tb"
files = ["tb/rv32_model.sv", "tb/bus_model.sv", "tb/spi_master.sv", "tb/rosefinch_tb.sv"]
inc = ["rtl"]
plusargs = [
  "+test=scrub +cases=tests/cases/",
  "+test=scrub_conflicts +cases=tests/cases/",
  "+test=scrub_reset +cases=tests/cases/",
  "+test=scrub_auto_resync +cases=tests/cases/",
  "+test=scrub_cap_three_way +cases=tests/cases/",
]
timescale = "1ns/1ps"
