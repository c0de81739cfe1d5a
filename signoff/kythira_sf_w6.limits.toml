# Kythira-SF top, six-way derivative, from the specification
kind = "block"
kit = "asap7"
cells = 60000                         # twice the planned 30,000 instances, which do not follow the ways

[limits]
ir_drop_pct = 2.0                     # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]                      # mesh clock, 1.15 GHz
name = ["mclk"]
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]                      # fabric clock, 400 MHz, asynchronous to mclk
name = ["fclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]                      # scan shift, 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]                       # west request and eviction-notice links, with their credit returns
name = ["req_*", "evn_*"]
modes = ["func"]
input_ns = [0.35, 0.35]
output_ns = [0.35, 0.35]

[[timing.port]]                       # east response link and its credit input, to the home agent
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.39, 0.39]
output_ns = [0.39, 0.39]

[[timing.port]]                       # north AHB-Lite slave, on fclk
name = ["ahb_*"]
modes = ["func"]
input_ns = [1.25, 1.25]
output_ns = [1.25, 1.25]

[[timing.port]]                       # resets and scan ports in functional mode
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                       # every port in scan shift, against the shift clock
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]                              # sustained rate at the west edge, from the workload run
figure = "bench_lookups_per_cycle"
min = 0.99

[[goal]]
figure = "bench_notices_per_cycle"
min = 0.99

[[goal]]                              # west request to east response, without contention
figure = "bench_latency_cycles"
max = 10

[[goal]]                              # upper bound: eight partitions at their bound, shaped for 2:1, about the released spine
figure = "die_area_um2"
max = 158000
