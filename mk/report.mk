# cell area by function, leakage at SS by threshold voltage and clock-gate coverage of every level

LAYOUT ?= final
PYTHON ?= python3
REPORT_DIR := build/report
POWER_AREA_DIR := $(REPORT_DIR)/power_area
POWER_AREA_LEVELS := mll_lane_pair mll_flit mll_top
REPORT_DEFS ?=

power_area = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/power_area.py --platform $(FLOW_HOME)/platforms/asap7

.PHONY: report-power-area check-power-area-cases

report-power-area:
	@mkdir -p $(POWER_AREA_DIR)
	@rm -f $(POWER_AREA_DIR)/*.csv $(POWER_AREA_DIR)/power_area.txt
	@$(power_area) $(foreach l,$(POWER_AREA_LEVELS),--def $l=$(call level_dir,$l)/$(LAYOUT).def) \
	  $(foreach d,$(REPORT_DEFS),--def $d) --csv $(POWER_AREA_DIR) > $(POWER_AREA_DIR)/power_area.txt; \
	status=$$?; cat $(POWER_AREA_DIR)/power_area.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL report-power-area ($(LAYOUT))"; exit 1; fi

# A level with a master that no Liberty holds must fail. The good case must
# pass with the gated counts and ungated groups worked out by hand.
POWER_AREA_CASE_DIR := $(REPORT_DIR)/power_area_cases
POWER_AREA_GOOD := tests/cases/power_area_good
power_area_partitions = $(foreach l,mll_lane_pair mll_flit,--def $l=$(POWER_AREA_GOOD)/$l.def)

check-power-area-cases:
	@mkdir -p $(POWER_AREA_CASE_DIR)
	@rm -rf $(POWER_AREA_CASE_DIR)/good
	@if $(power_area) $(power_area_partitions) --def mll_top=tests/cases/power_area_unknown_master/mll_top.def \
	    > $(POWER_AREA_CASE_DIR)/unknown_master.log 2>&1; then \
	  cat $(POWER_AREA_CASE_DIR)/unknown_master.log; \
	  echo "FAIL check-power-area-cases: power_area_unknown_master passed"; exit 1; \
	fi; \
	grep '^FAIL' $(POWER_AREA_CASE_DIR)/unknown_master.log; \
	grep -q '^FAIL power_area: .*no leakage in the Liberty read for NAND2x9_ASAP7_75t_L' \
	  $(POWER_AREA_CASE_DIR)/unknown_master.log \
	  || { echo "FAIL check-power-area-cases: power_area_unknown_master failed without naming its master"; exit 1; }
	@$(power_area) $(power_area_partitions) --def mll_top=$(POWER_AREA_GOOD)/mll_top.def --csv $(POWER_AREA_CASE_DIR)/good > $(POWER_AREA_CASE_DIR)/good.log 2>&1 \
	  || { cat $(POWER_AREA_CASE_DIR)/good.log; echo "FAIL check-power-area-cases: power_area_good failed"; exit 1; }
	@for table in gating.csv ungated_groups.csv; do \
	  diff $(POWER_AREA_GOOD)/$$table $(POWER_AREA_CASE_DIR)/good/$$table \
	    || { echo "FAIL check-power-area-cases: power_area_good $$table differs"; exit 1; }; \
	done
	@echo "PASS check-power-area-cases: power_area_unknown_master failed, power_area_good passed"

HOLD_GROUPS_DIR := $(REPORT_DIR)/hold_groups
HOLD_GROUPS_LEVELS := mll_lane_pair mll_flit mll_top

hold_groups = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/hold_groups.py --platform $(FLOW_HOME)/platforms/asap7

.PHONY: report-hold-groups check-hold-groups-cases

report-hold-groups:
	@mkdir -p $(HOLD_GROUPS_DIR)
	@rm -f $(HOLD_GROUPS_DIR)/hold_groups.csv $(HOLD_GROUPS_DIR)/hold_groups.txt
	@$(hold_groups) $(foreach l,$(HOLD_GROUPS_LEVELS),--def $l=$(call level_dir,$l)/$(LAYOUT).def) \
	  $(foreach d,$(REPORT_DEFS),--def $d) --csv $(HOLD_GROUPS_DIR) > $(HOLD_GROUPS_DIR)/hold_groups.txt; \
	status=$$?; cat $(HOLD_GROUPS_DIR)/hold_groups.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL report-hold-groups ($(LAYOUT))"; exit 1; fi

# A hold cell whose master no LEF holds must fail. The good case must pass
# with every group's counts and areas worked out by hand.
HOLD_GROUPS_CASE_DIR := $(HOLD_GROUPS_DIR)/cases
HOLD_GROUPS_GOOD := tests/cases/hold_groups_good
hold_groups_partitions = $(foreach l,mll_lane_pair mll_flit,--def $l=$(HOLD_GROUPS_GOOD)/$l.def)

check-hold-groups-cases:
	@mkdir -p $(HOLD_GROUPS_CASE_DIR)
	@rm -rf $(HOLD_GROUPS_CASE_DIR)/good
	@if $(hold_groups) $(hold_groups_partitions) --def mll_top=tests/cases/hold_groups_unknown_master/mll_top.def \
	    > $(HOLD_GROUPS_CASE_DIR)/unknown_master.log 2>&1; then \
	  cat $(HOLD_GROUPS_CASE_DIR)/unknown_master.log; \
	  echo "FAIL check-hold-groups-cases: hold_groups_unknown_master passed"; exit 1; \
	fi; \
	grep '^FAIL' $(HOLD_GROUPS_CASE_DIR)/unknown_master.log; \
	grep -q '^FAIL hold_groups: .*no LEF for HB9xp67_ASAP7_75t_L (used by hold4)' \
	  $(HOLD_GROUPS_CASE_DIR)/unknown_master.log \
	  || { echo "FAIL check-hold-groups-cases: hold_groups_unknown_master failed without naming its master"; exit 1; }
	@$(hold_groups) $(hold_groups_partitions) --def mll_top=$(HOLD_GROUPS_GOOD)/mll_top.def \
	  --csv $(HOLD_GROUPS_CASE_DIR)/good > $(HOLD_GROUPS_CASE_DIR)/good.log 2>&1 \
	  || { cat $(HOLD_GROUPS_CASE_DIR)/good.log; echo "FAIL check-hold-groups-cases: hold_groups_good failed"; exit 1; }
	@diff $(HOLD_GROUPS_GOOD)/hold_groups.csv $(HOLD_GROUPS_CASE_DIR)/good/hold_groups.csv \
	  || { echo "FAIL check-hold-groups-cases: hold_groups_good hold_groups.csv differs"; exit 1; }
	@echo "PASS check-hold-groups-cases: hold_groups_unknown_master failed, hold_groups_good passed"

# A wiring line that cannot be read must fail. The good case must pass with
# each window's wire length and every share worked out by hand. A clip beside
# a macro, in which no layer spans the window, must still be placed, and a
# clip that reaches two windows alike must fail. The clips are kept as GDS
# text and streamed out here.
DRC_WINDOWS_CASE_DIR := $(REPORT_DIR)/drc_windows_cases
DRC_WINDOWS_GOOD := tests/cases/drc_windows_wiring
DRC_WINDOWS_DRAWS := first second
DRC_WINDOWS_EDGE := tests/cases/drc_windows_edge_clip
DRC_WINDOWS_AMBIGUOUS := tests/cases/drc_windows_ambiguous_clip
STRM2GDS ?= strm2gds

drc_windows_script = PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) scripts/drc_windows.py
drc_windows = $(drc_windows_script) --wiring $(foreach d,$(DRC_WINDOWS_DRAWS),$d=$(DRC_WINDOWS_CASE_DIR)/$d)

.PHONY: check-drc-windows-cases

check-drc-windows-cases:
	@rm -rf $(DRC_WINDOWS_CASE_DIR)
	@for draw in $(DRC_WINDOWS_DRAWS); do \
	  mkdir -p $(DRC_WINDOWS_CASE_DIR)/$$draw; \
	  for clip in $(DRC_WINDOWS_GOOD)/$$draw/window*.txt; do \
	    $(STRM2GDS) $$clip $(DRC_WINDOWS_CASE_DIR)/$$draw/$$(basename $$clip .txt).gds \
	      || { echo "FAIL check-drc-windows-cases: $$clip was not streamed out"; exit 1; }; \
	  done; \
	done
	@for case in $(DRC_WINDOWS_EDGE) $(DRC_WINDOWS_AMBIGUOUS); do \
	  mkdir -p $(DRC_WINDOWS_CASE_DIR)/$$(basename $$case); \
	  for clip in $$case/draw/window*.txt; do \
	    $(STRM2GDS) $$clip $(DRC_WINDOWS_CASE_DIR)/$$(basename $$case)/$$(basename $$clip .txt).gds \
	      || { echo "FAIL check-drc-windows-cases: $$clip was not streamed out"; exit 1; }; \
	  done; \
	done
	@if $(drc_windows) --def tests/cases/drc_windows_malformed_point/wiring_case.def \
	    > $(DRC_WINDOWS_CASE_DIR)/malformed_point.log 2>&1; then \
	  cat $(DRC_WINDOWS_CASE_DIR)/malformed_point.log; \
	  echo "FAIL check-drc-windows-cases: drc_windows_malformed_point passed"; exit 1; \
	fi; \
	grep '^FAIL' $(DRC_WINDOWS_CASE_DIR)/malformed_point.log; \
	grep -q '^FAIL drc_windows: .* line 29: .*( \* 17O00 )$$' $(DRC_WINDOWS_CASE_DIR)/malformed_point.log \
	  || { echo "FAIL check-drc-windows-cases: drc_windows_malformed_point failed without naming its line"; exit 1; }
	@$(drc_windows) --def $(DRC_WINDOWS_GOOD)/wiring_case.def > $(DRC_WINDOWS_CASE_DIR)/good.log 2>&1 \
	  || { cat $(DRC_WINDOWS_CASE_DIR)/good.log; echo "FAIL check-drc-windows-cases: drc_windows_wiring failed"; exit 1; }
	@diff $(DRC_WINDOWS_GOOD)/expected.txt $(DRC_WINDOWS_CASE_DIR)/good.log \
	  || { echo "FAIL check-drc-windows-cases: drc_windows_wiring output differs"; exit 1; }
	@$(drc_windows_script) --def $(DRC_WINDOWS_EDGE)/edge_case.def --box 0 0 26 16 \
	  edge=$(DRC_WINDOWS_CASE_DIR)/drc_windows_edge_clip > $(DRC_WINDOWS_CASE_DIR)/edge_clip.log 2>&1 \
	  || { cat $(DRC_WINDOWS_CASE_DIR)/edge_clip.log; echo "FAIL check-drc-windows-cases: drc_windows_edge_clip failed"; exit 1; }
	@diff $(DRC_WINDOWS_EDGE)/expected.txt $(DRC_WINDOWS_CASE_DIR)/edge_clip.log \
	  || { echo "FAIL check-drc-windows-cases: drc_windows_edge_clip output differs"; exit 1; }
	@if $(drc_windows_script) --def $(DRC_WINDOWS_AMBIGUOUS)/ambiguous_case.def \
	    ambiguous=$(DRC_WINDOWS_CASE_DIR)/drc_windows_ambiguous_clip > $(DRC_WINDOWS_CASE_DIR)/ambiguous_clip.log 2>&1; then \
	  cat $(DRC_WINDOWS_CASE_DIR)/ambiguous_clip.log; \
	  echo "FAIL check-drc-windows-cases: drc_windows_ambiguous_clip passed"; exit 1; \
	fi; \
	grep '^drc_windows:' $(DRC_WINDOWS_CASE_DIR)/ambiguous_clip.log; \
	grep -q '^drc_windows: .*/window0.gds reaches windows 0,0 and 1,0 alike$$' $(DRC_WINDOWS_CASE_DIR)/ambiguous_clip.log \
	  || { echo "FAIL check-drc-windows-cases: drc_windows_ambiguous_clip failed without naming both windows"; exit 1; }
	@echo "PASS check-drc-windows-cases: drc_windows_malformed_point and drc_windows_ambiguous_clip failed," \
	  "drc_windows_wiring and drc_windows_edge_clip passed"
