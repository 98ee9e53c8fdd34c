kind = "block"
kit = "ihp-sg13g2"
cells = 17000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func", "resync"]
period_ns = 10

[[timing.clock]]
name = "bus_clk"
modes = ["func", "resync"]
period_ns = 20

[[timing.clock]]
name = "*"
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# Power of the running program: the workload run's sustained section between
# its two marker writes, at the typical corner in functional mode
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"

# Low-power revision: 80% of release 1.1's 17.25 mW in that window
[[goal]]
figure = "power_mw"
max = 13.80
