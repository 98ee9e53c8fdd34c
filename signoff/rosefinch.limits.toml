kind = "block"
kit = "ihp-sg13g2"
cells = 8000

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
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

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
name = "bus_clk*"
modes = ["func", "resync"]
period_ns = 20

[[timing.clock]]
name = "spi_sck"
modes = ["func", "resync"]
period_ns = 100

[[timing.clock]]
name = "*"
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "bus_*"
modes = ["func", "resync"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["gpio*", "irq*"]
modes = ["func", "resync"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "resync"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_ipc_permille"
min = 900

[[goal]]
figure = "bench_max_resync_cycles"
max = 1600

# Outline at RTL freeze: 2,960 um wide for the south pad row, and as high as
# 52% utilization of the core by cells and SRAMs (1,224,900 um2 at the freeze)
# requires, held to 51.5 to 52.5%.
[[goal]]
figure = "die_area_um2"
min = 5225000
max = 5286000

# Power of the running program: the workload run's sustained section between
# its two marker writes, at the typical corner in functional mode
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"

# Low-power revision: 80% of release 1.1's 61.93 mW in that window, the three
# replicas' own figures included
[[goal]]
figure = "power_mw"
max = 49.5
