# Kythira-SF bank partition, fast grade, from the specification
kind = "block"
kit = "asap7"
cells = 74000                         # twice the planned 37,000 instances at 12 ways

[limits]
ir_drop_pct = 0.8                     # the partition's share of the 3% per rail at 1.25 GHz

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.0 }

[[timing.clock]]                      # mesh clock, 1.25 GHz
name = ["mclk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]                      # scan shift, 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[goal]]                              # the released outline: 152.82 um square, 63% starting utilization
figure = "die_area_um2"
max = 23360
