# four-state netlist simulation with the kit's cell models, timing checks and
# specify paths off: $(SIM_NETLIST_RUN) -f FILES --top TOP
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
