# lane-pair slice partition: two PHY lanes with alignment, training-pattern search and deskew
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 cells

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: the synthesized slice at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 3750
