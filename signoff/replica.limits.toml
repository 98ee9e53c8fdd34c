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
