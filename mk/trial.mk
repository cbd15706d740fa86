# trial clock tree and trial global route of the top, on the placed levels

ifndef PNR_RUN
include tools/tools.mk
endif

TRIAL_DIR := build/trial
TRIAL_TOP := $(TRIAL_DIR)/top
TRIAL_CLOCK := $(TRIAL_DIR)/clock
TRIAL_SLICE ?= build/mll_lane_pair/4_place.odb
TRIAL_SLICE_INSTANCE ?= u_lane_pair0
TRIAL_FLIT_LIB ?= build/mll_flit/mll_flit_ss.lib

# The first pass of the slice starts from a trunk estimate. The top is then
# timed on the slice's clocked view, and the second pass takes its figures.
TRIAL_TRUNK_ESTIMATE ?= late 115 early 100 nominal 110 slew 45

trial_top_env = LEVEL=mll_top NETLIST=$(NETLIST_mll_top) SDC=$(SDC_mll_top) \
  BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)"
trial_slice_env = LEVEL=mll_lane_pair SDC=$(SDC_mll_lane_pair) SDC_NO_DRIVERS=1 \
  PLACED_ODB=$(TRIAL_SLICE) SLICE_INSTANCE=$(TRIAL_SLICE_INSTANCE)

.PHONY: trial-groute trial-clock

# top floorplan to placement in a folder of its own, then global route
define trial_top_stage
$(TRIAL_TOP)/$1.odb: flow/mll_top/$2.tcl flow/mll_top/settings.tcl $(FLOW_COMMON) $(SDC_mll_top) $3
	@mkdir -p $(TRIAL_TOP)
	$(trial_top_env) BUILD_DIR=$(TRIAL_TOP) $(PNR_RUN) flow/mll_top/$2.tcl > $(TRIAL_TOP)/$1.log 2>&1 \
	  || (tail -20 $(TRIAL_TOP)/$1.log; exit 1)
endef
$(eval $(call trial_top_stage,1_floorplan,floorplan,$(NETLIST_mll_top) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)))
$(eval $(call trial_top_stage,2_pdn,pdn,$(TRIAL_TOP)/1_floorplan.odb))
$(eval $(call trial_top_stage,3_scan,scan,$(TRIAL_TOP)/2_pdn.odb))
$(eval $(call trial_top_stage,4_place,place,$(TRIAL_TOP)/3_scan.odb))

$(TRIAL_DIR)/groute/5_groute.odb: $(TRIAL_TOP)/4_place.odb flow/trial/groute.tcl
	@mkdir -p $(TRIAL_DIR)/groute
	$(trial_top_env) BUILD_DIR=$(TRIAL_DIR)/groute PLACED_ODB=$< $(PNR_RUN) flow/trial/groute.tcl \
	  > $(TRIAL_DIR)/groute/groute.log 2>&1 || (tail -20 $(TRIAL_DIR)/groute/groute.log; exit 1)

# demand against capacity from the guides, drawn one pixel a gcell
CONVERT ?= convert
$(TRIAL_DIR)/groute/congestion.png: $(TRIAL_DIR)/groute/5_groute.odb flow/trial/congestion_map.py
	python3 flow/trial/congestion_map.py $(TRIAL_DIR)/groute/route.guide $(TRIAL_DIR)/groute/5_groute.def \
	  $(TRIAL_DIR)/groute/groute.log $(TRIAL_DIR)/groute/congestion.ppm $(TOP_BLOCK_LEFS)
	$(CONVERT) $(TRIAL_DIR)/groute/congestion.ppm -colors 32 PNG8:$@

trial-groute: $(TRIAL_DIR)/groute/congestion.png
	@grep -A12 'Final congestion report' $(TRIAL_DIR)/groute/groute.log
	@cat $(TRIAL_DIR)/groute/band.rpt

# slice first pass, top trunk, slice second pass
TRIAL_CLOCK_SCRIPTS := flow/trial/clock_common.tcl flow/trial/clock_slice.tcl flow/trial/slice_constraints.tcl

$(TRIAL_CLOCK)/first/mll_lane_pair_clocked.lib: $(TRIAL_SLICE) $(TRIAL_CLOCK_SCRIPTS)
	@mkdir -p $(TRIAL_CLOCK)/first
	echo "$(TRIAL_SLICE_INSTANCE) $(TRIAL_TRUNK_ESTIMATE)" > $(TRIAL_CLOCK)/first/trunk_estimate.rpt
	$(trial_slice_env) BUILD_DIR=$(TRIAL_CLOCK)/first TRUNK_REPORT=$(TRIAL_CLOCK)/first/trunk_estimate.rpt \
	  TOP_SIDE_REPORT= $(PNR_RUN) flow/trial/clock_slice.tcl > $(TRIAL_CLOCK)/first/slice.log 2>&1 \
	  || (tail -20 $(TRIAL_CLOCK)/first/slice.log; exit 1)

$(TRIAL_CLOCK)/top/trunk.rpt: $(TRIAL_TOP)/4_place.odb $(TRIAL_CLOCK)/first/mll_lane_pair_clocked.lib \
    flow/trial/clock_common.tcl flow/trial/clock_top.tcl
	@mkdir -p $(TRIAL_CLOCK)/top
	LEVEL=mll_top SDC=$(SDC_mll_top) BUILD_DIR=$(TRIAL_CLOCK)/top PLACED_ODB=$(TRIAL_TOP)/4_place.odb \
	  BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TRIAL_FLIT_LIB) $(TRIAL_CLOCK)/first/mll_lane_pair_clocked.lib" \
	  $(PNR_RUN) flow/trial/clock_top.tcl > $(TRIAL_CLOCK)/top/top.log 2>&1 \
	  || (tail -20 $(TRIAL_CLOCK)/top/top.log; exit 1)

$(TRIAL_CLOCK)/slice/slice_clock.odb: $(TRIAL_CLOCK)/top/trunk.rpt $(TRIAL_CLOCK_SCRIPTS)
	@mkdir -p $(TRIAL_CLOCK)/slice
	$(trial_slice_env) BUILD_DIR=$(TRIAL_CLOCK)/slice TRUNK_REPORT=$< \
	  TOP_SIDE_REPORT=$(TRIAL_CLOCK)/top/phy_top_side.rpt $(PNR_RUN) flow/trial/clock_slice.tcl \
	  > $(TRIAL_CLOCK)/slice/slice.log 2>&1 || (tail -20 $(TRIAL_CLOCK)/slice/slice.log; exit 1)

$(TRIAL_CLOCK)/slice/clock.png: $(TRIAL_CLOCK)/slice/slice_clock.odb flow/trial/clock_picture.py
	python3 flow/trial/clock_picture.py $(TRIAL_CLOCK)/slice/slice_clock.def $(TRIAL_CLOCK)/slice/clock.ppm
	$(CONVERT) $(TRIAL_CLOCK)/slice/clock.ppm -resize 600x -colors 32 PNG8:$@

# data side of the PHY outputs with the budget's cells, on the clocked slice
$(TRIAL_CLOCK)/whatif/whatif.log: $(TRIAL_CLOCK)/slice/slice_clock.odb flow/trial/clock_whatif.tcl
	@mkdir -p $(TRIAL_CLOCK)/whatif
	$(trial_slice_env) BUILD_DIR=$(TRIAL_CLOCK)/whatif CLOCKED_ODB=$< TRUNK_REPORT=$(TRIAL_CLOCK)/top/trunk.rpt \
	  TOP_SIDE_REPORT=$(TRIAL_CLOCK)/top/phy_top_side.rpt $(PNR_RUN) flow/trial/clock_whatif.tcl \
	  > $(TRIAL_CLOCK)/whatif/whatif.tmp 2>&1 || (tail -20 $(TRIAL_CLOCK)/whatif/whatif.tmp; exit 1)
	mv $(TRIAL_CLOCK)/whatif/whatif.tmp $@

trial-clock: $(TRIAL_CLOCK)/slice/clock.png $(TRIAL_CLOCK)/whatif/whatif.log
	@cat $(TRIAL_CLOCK)/top/trunk.rpt
	@grep -E '^(trunk at|late, derated|nominal)|slack \(' $(TRIAL_CLOCK)/slice/slice.log

# earliest flat arrival at every partition input group, from the partition's
# mean register clock, at FF in both modes (trial only)
.PHONY: trial-port-minima
PORT_MINIMA_MODES ?= func shift
trial-port-minima:
	@mkdir -p $(TRIAL_DIR)/port_minima
	@for mode in func shift; do \
	  case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; esac; \
	  CORNER=ff MODE=$$mode SDC=$$sdc OUT=$(TRIAL_DIR)/port_minima/$$mode.csv $(flat_env) \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/trial/port_minima.tcl \
	    > $(TRIAL_DIR)/port_minima/$$mode.log 2>&1 || { tail -5 $(TRIAL_DIR)/port_minima/$$mode.log; exit 1; }; \
	  echo "$$mode:"; grep ' from the mean' $(TRIAL_DIR)/port_minima/$$mode.log; \
	done
