# tool commands, included by the Makefile; every other file names only these variables

THREADS ?= 8

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis from a Tcl script: $(SYNTH_RUN) SCRIPT ARGS...
SYNTH_RUN = $(SYNTH_TOOL)
SYNTH_SCRIPT = tools/synth.tcl

# layout step from an OpenROAD Tcl script: $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR_TOOL) -exit -threads $(THREADS) -no_init

# four-state simulation: $(SIM_RUN) -f FILES --top TOP
SIM_RUN = $(SIM_TOOL) sim

# equivalence from a job file: $(EQUIV_RUN) --config JOB
EQUIV_RUN = $(EQUIV_TOOL)

# netlist against the RTL with scan taken out: $(EQUIV_PROVE) WORK TOP NETLIST STAGES RTL...
EQUIV_PROVE = THREADS=$(THREADS) tools/equiv.sh

# one level's RTL against another tree's, both ways: $(EQUIV_RTL_PROVE) WORK TOP GOLDEN_TREE CANDIDATE_TREE
EQUIV_RTL_PROVE = THREADS=$(THREADS) tools/equiv_rtl.sh
