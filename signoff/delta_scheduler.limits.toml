kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "bucket_empty*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload
[[goal]]
figure = "bench_accepted_per_cycle"
min = 2.0

[[goal]]
figure = "bench_issued_per_cycle"
min = 2.0

# sustained rate at small bases: a backlog spread so that each base holds tens
# of entries, every port offering every cycle, uniformly spread IDs
[[goal]]
figure = "bench_small_base_accepted_per_cycle"
min = 2.0

[[goal]]
figure = "bench_small_base_issued_per_cycle"
min = 2.0

[[goal]]
figure = "bench_small_base_issued_per_base"
max = 100

[[goal]]
figure = "bench_small_base_backlog_end"
min = 1

# outline fixed at RTL freeze: 216.432 x 181.980 um, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 39387
