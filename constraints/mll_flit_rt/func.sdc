# The extended-reach flit partition has the base's ports, clocks and budgets.
source constraints/mll_flit/func.sdc
