# rsc_slice: the line slice partition, placed four times in rsc_top.
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.6                  # the slice's share of the 3% per rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_128x64 = 3.0 }
