# boxelder-l15 bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                  # twice the partition's estimate of 23,000

[limits]
ir_drop_pct = 0.6              # the partition's share of the 3% per rail; the top has 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
