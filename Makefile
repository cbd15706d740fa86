LEVELS := mll_lane_pair mll_flit mll_top
PARTITIONS := mll_lane_pair mll_flit

include tools/tools.mk
-include mk/*.mk

.DEFAULT_GOAL := help
.PHONY: help

help:
	@echo "make synth-LEVEL     synthesis of mll_lane_pair, mll_flit or mll_top into build/LEVEL/synth.v"
	@echo "make synth           all three levels"
	@echo "make early           early sign-off of constraints on every level"
	@echo "make test            design and testbench checks of the top"
	@echo "make ci              everything CI runs, with a pass and fail count"
	@echo "make signoff         every level from a clean build to GDS, then sign-off"
	@echo "THREADS=$(THREADS); tool commands are in tools/tools.mk"
