include = ["signoff/rosefinch.limits.toml", "signoff/rosefinch.common.toml"]
name = "rosefinch-eco"
design = "build/rosefinch-eco/design.json"

# Release 2.2: the metal-only ECO of release 2.1's chip on release 2.1's replica. make eco-source writes the patched
# copy and its design description, and make eco the layout and the copy's synthesis, the reference of equiv.
[files]
synth = "build/rosefinch-eco/synth/synth.v"
def = "build/rosefinch-eco/final.def"
gds = "build/rosefinch-eco/final.gds"

[[macro]]
name = "replica"
lef = "build/replica/views/replica.lef"
gds = "build/replica/final.gds"
lib = { slow = "build/replica/views/replica_slow.lib", typical = "build/replica/views/replica_typ.lib", fast = "build/replica/views/replica_fast.lib" }

[[mode]]
name = "func"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "resync"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

# The scrub's runs as the chip's second bench, from the patched copy
[[extra_bench]]
top = "rosefinch_tb"
files = [
  "build/rosefinch-eco/src/tb/rv32_model.sv",
  "build/rosefinch-eco/src/tb/bus_model.sv",
  "build/rosefinch-eco/src/tb/spi_master.sv",
  "build/rosefinch-eco/src/tb/rosefinch_tb.sv",
]
inc = ["build/rosefinch-eco/src/rtl"]
plusargs = [
  "+test=scrub +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_conflicts +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_reset +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_auto_resync +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_cap_three_way +cases=build/rosefinch-eco/src/tests/cases/",
]
timescale = "1ns/1ps"

# RELEASE 2.1
# A metal-only change: every cell of release 2.1's routed chip, fill, pads and the replicas' places included, stays as
# it is, and so do its ports, pins and outline. make eco holds the base layers of the rebuilt release 2.1 to the
# digest of its release build before the edits.
[frozen]
start = "build/rosefinch/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit file touches 13 nets: the two flags' next values, the four new nets of the OR and its repeaters, the four
# tie nets whose spare inputs it takes, the pad's old and new nets and the revision bit. We allow two neighbours that
# the router moves to make way for each, as at the metal-only trial (6 touched nets, 16 neighbours moved).
[[goal]]
figure = "nets_rerouted"
max = 39
