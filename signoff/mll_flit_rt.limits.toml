# extended-reach flit partition: the flit units with a 128-flit replay buffer in four SRAMs
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 cells; the deeper buffer adds little logic

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 5.0 }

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
