# Kythira-SF bank partition, six-way derivative, from the specification
kind = "block"
kit = "asap7"
cells = 54000                         # twice the 27,000 instances estimated at 6 ways

[limits]
ir_drop_pct = 1.0                     # the partition's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.0 }

[[timing.clock]]                      # mesh clock, 1.15 GHz
name = ["mclk"]
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]                      # scan shift, 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[goal]]                              # upper bound: 6 tag and 2 predictor macros with the 12-way standard cells at 63%
figure = "die_area_um2"
max = 16700
