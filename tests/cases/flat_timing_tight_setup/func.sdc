# The project's functional constraints with 300 ps of setup uncertainty in
# place of 30, which no path of the design can meet.
source constraints/mll_top/func.sdc
set_clock_uncertainty -setup 300 [get_clocks core_clk]
