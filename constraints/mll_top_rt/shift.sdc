# The extended-reach top has the base's ports, clocks and budgets.
source constraints/mll_top/shift.sdc
