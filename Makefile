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
	@echo "make sim             all bench runs on the RTL"
	@echo "make model           the protocol models (outside CI)"
	@echo "make place-LEVEL     floorplan, grid, scan and placement of a level"
	@echo "make gds-LEVEL       clock tree, routing and GDS of a level"
	@echo "make checks          own checks: flat timing, clock, cells, scan, X after reset"
	@echo "make views           hand-off views of every level into build/views/LEVEL"
	@echo "make signoff         every level of the release from a clean build to GDS, then sign-off and own checks"
	@echo "make rebuild-1.3     release 1.3 rebuilt from its commits and held to the sums of its record"
	@echo "make base-LEVEL      a base release's layout of a level rebuilt from BASE_COMMIT, checked against BASE_RECORD"
	@echo "make equiv-base      the base's RTL of mll_flit and mll_top against release 1.4's (equiv-base-cases: copies that must differ)"
	@echo "make check-base-LEVEL  build/LEVEL's final DEF, GDS and netlist against BASE_RECORD"
	@echo "make gds-eco ECO=NAME  a metal-only change eco/NAME on the base release's top, into build/mll_top_eco"
	@echo "THREADS=$(THREADS); tool commands are in tools/tools.mk"
