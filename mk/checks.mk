# the project's own checks of what sign-off does not measure

ifndef SIM_RUN
include tools/tools.mk
endif
include tools/netlist_sim.mk

CHECK_DIR := build/checks
CHECK_THREADS := 4
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3
CHECK_LEVELS := mll_lane_pair mll_flit mll_top

# Routed layouts by default. PARASITICS=estimate times the placed databases
# with wires estimated from placement. LAYOUT_LEVEL and PARASITICS_LEVEL set
# one level apart, such as a top at global route inside routed partitions.
PARASITICS ?= extracted
LAYOUT ?= $(if $(filter estimate,$(PARASITICS)),4_place,final)
$(foreach l,$(CHECK_LEVELS),$(eval LAYOUT_$l ?= $$(LAYOUT)))
$(foreach l,$(CHECK_LEVELS),$(eval PARASITICS_$l ?= $$(PARASITICS)))
$(foreach l,$(CHECK_LEVELS),$(eval SPEF_$l ?= $$(call level_dir,$l)/$$(LAYOUT_$l).spef))
# the ECO keeps the chains of its base, whose placement reported them
SCAN_REPORT_mll_top ?= $(if $(filter eco,$(RELEASE_TOP)),$(BASE_TREE)/build/mll_top/4_place.log,build/mll_top/4_place.log)
$(foreach l,$(CHECK_LEVELS),$(eval SCAN_REPORT_$l ?= build/$l/4_place.log))

# A level other than a routed one with extracted parasitics is read from its
# DEF, and its netlist and estimated parasitics are written first.
estimate_dir = $(CHECK_DIR)/estimate/$(LAYOUT_$1)
level_estimated = $(filter estimate,$(PARASITICS_$1))$(filter-out final,$(LAYOUT_$1))
estimated_levels = $(foreach l,$(CHECK_LEVELS),$(if $(call level_estimated,$l),$l))
check_estimated = $(strip $(estimated_levels))
check_netlist = $(if $(call level_estimated,$1),$(call estimate_dir,$1)/$1.v,$(call level_dir,$1)/$(LAYOUT_$1).v)
check_spef = $(if $(filter estimate,$(PARASITICS_$1)),$(call estimate_dir,$1)/$1.spef,$(SPEF_$1))
any_estimate = $(if $(strip $(foreach l,$(CHECK_LEVELS),$(filter estimate,$(PARASITICS_$l)))),estimate,extracted)
layout_note = $(foreach l,$(CHECK_LEVELS),$l:$(LAYOUT_$l):$(PARASITICS_$l))
layout_label = $(if $(check_estimated),$(layout_note),$(LAYOUT))
stage_label = $(if $(check_estimated),$(foreach l,$(CHECK_LEVELS),$l:$(LAYOUT_$l)),$(LAYOUT))
close := )
estimate_arms = $(foreach l,$(CHECK_LEVELS),$l$(close) dir=$(call estimate_dir,$l) def=build/$l/$(LAYOUT_$l).def;;)

CLOCK_BUDGET ?= doc/clock_budget.csv
CLOCK_ORDER ?= doc/clock_order.csv
FLAT_SDC_func ?= constraints/mll_top/func.sdc
FLAT_SDC_shift ?= constraints/mll_top/shift.sdc
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
flat_env = PARASITICS=$(any_estimate) BUDGET=$(CLOCK_BUDGET) ORDER=$(CLOCK_ORDER) \
  $(foreach l,$(CHECK_LEVELS),NETLIST_$l=$(call check_netlist,$l) SPEF_$l=$(call check_spef,$l))

.PHONY: checks check-estimate check-flat-timing check-clock check-cells check-scan check-xprop check-nested-pins \
  check-spares

checks: check-flat-timing check-clock check-cells check-scan check-xprop check-nested-pins check-spares

# netlist and estimated parasitics of each level, from its DEF
check-estimate:
	@status=0; for level in $(estimated_levels); do \
	  case $$level in $(estimate_arms) esac; \
	  mkdir -p $$dir; \
	  LEVEL=$$level DEF=$$def OUT_DIR=$$dir FLOW_ROOT=$(CURDIR) \
	    BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	    timeout 900 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_estimate.tcl \
	    > $$dir/$$level.log 2>&1 || { grep -E '^(FAIL|Error|\[ERROR)' $$dir/$$level.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL check-estimate: $(layout_note)"; fi; exit $$status

# flat timing of the top with every partition copy, a session for each corner and mode
check-flat-timing: $(if $(check_estimated),check-estimate)
	@mkdir -p $(CHECK_DIR)/flat_timing
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(CHECK_DIR)/flat_timing/$${mode}_$$corner.log; \
	  case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; esac; \
	  CORNER=$$corner MODE=$$mode SDC=$$sdc $(flat_env) \
	    timeout 1800 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_flat_timing.tcl \
	    > $$log 2>&1; rc=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $$log | grep -v '^NOTE parasitics'; \
	  grep -q "^PASS check_flat_timing $$mode $$corner" $$log && [ $$rc -eq 0 ] || { status=1; tail -3 $$log | grep -i error; }; \
	done; done; \
	note=" ($(layout_label))"; \
	if [ $$status -eq 0 ]; then echo "PASS check-flat-timing$$note"; else echo "FAIL check-flat-timing$$note, logs in $(CHECK_DIR)/flat_timing"; fi; \
	exit $$status

# Clock insertion, skew and latency budget over the core_clk domain, at SS.
# PARTITION=mll_lane_pair or mll_flit reads one partition alone and holds it
# to its own-pin figures.
PARTITION ?=
clock_scope = $(if $(PARTITION),$(PARTITION),flat)
check-clock: $(if $(check_estimated),check-estimate)
	@mkdir -p $(CHECK_DIR)/clock
	@CORNER=ss MODE=func $(flat_env) \
	  $(if $(PARTITION),PARTITION=$(PARTITION) SDC=constraints/$(PARTITION)/func.sdc,SDC=$(FLAT_SDC_func)) \
	  timeout 1800 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl \
	  > $(CHECK_DIR)/clock/$(clock_scope).log 2>&1; rc=$$?; \
	grep -E '^(PASS|FAIL|NOTE|level|clock pins|top |slice |flit |core_clk)' $(CHECK_DIR)/clock/$(clock_scope).log; \
	if [ $$rc -eq 0 ] && grep -q '^PASS check_clock' $(CHECK_DIR)/clock/$(clock_scope).log; then \
	  echo "PASS check-clock ($(clock_scope))"; \
	else echo "FAIL check-clock ($(clock_scope)), log in $(CHECK_DIR)/clock/$(clock_scope).log"; exit 1; fi

# utilisation, SLVT share and hold-buffer share of every level
CELLS_DEFS ?=
check-cells:
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_cells.py --layout $(LAYOUT) --platform $(FLOW_HOME)/platforms/asap7 \
	  $(foreach l,$(TOP_BLOCK_LEFS),--block-lef $l) \
	  $(foreach l,$(CHECK_LEVELS),--def $l=$(call level_dir,$l)/$(LAYOUT_$l).def) $(foreach d,$(CELLS_DEFS),--def $d) \
	  && echo "PASS check-cells ($(stage_label))" || { echo "FAIL check-cells ($(stage_label))"; exit 1; }

# spare groups of every level against their plan
SPARES_PLAN ?= doc/spares.csv
SPARE_CELLS ?= doc/spare_cells.csv
SPARES_USED ?= $(if $(filter eco,$(RELEASE_TOP)),$(ECO_DIR)/spares_used.csv)
SPARES_LEVELS ?= $(CHECK_LEVELS)
SPARES_DEFS ?=
spares_label = $(if $(SPARES_DEFS),$(SPARES_DEFS),$(stage_label))
check-spares:
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_spares.py --plan $(SPARES_PLAN) --cells $(SPARE_CELLS) \
	  --platform $(FLOW_HOME)/platforms/asap7 $(if $(filter mll_top,$(SPARES_LEVELS)),$(foreach l,$(TOP_BLOCK_LEFS),--block-lef $l)) \
	  $(foreach l,$(SPARES_LEVELS),--def $l=$(call level_dir,$l)/$(LAYOUT_$l).def) $(foreach d,$(SPARES_DEFS),--def $d) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  && echo "PASS check-spares ($(spares_label))" || { echo "FAIL check-spares ($(spares_label))"; exit 1; }

# scan shift through every chain, with the kit's cell models
SCAN_EDIT ?=
check-scan: $(if $(check_estimated),check-estimate)
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_scan.py --out $(CHECK_DIR)/scan --sim "$(SIM_NETLIST_RUN)" \
	  $(foreach l,$(CHECK_LEVELS),--netlist $l=$(call check_netlist,$l) --report $l=$(SCAN_REPORT_$l)) \
	  $(if $(SCAN_EDIT),--edit $(SCAN_EDIT)) \
	  && echo "PASS check-scan ($(stage_label))" || { echo "FAIL check-scan ($(stage_label))"; exit 1; }

# four-state reset of the whole design; LAYOUT=synth takes the synthesised netlists
XPROP_INPUTS ?=
xprop_netlist = $(if $(filter synth,$(LAYOUT)),build/$1/synth.v,$(call check_netlist,$1))
xprop_label = $(if $(filter synth,$(LAYOUT)),synth,$(stage_label))
check-xprop: $(if $(filter synth,$(LAYOUT)),,$(if $(check_estimated),check-estimate))
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_xprop.py --out $(CHECK_DIR)/xprop --sim "$(SIM_NETLIST_RUN)" \
	  $(foreach l,$(CHECK_LEVELS),--netlist $l=$(call xprop_netlist,$l)) $(if $(XPROP_INPUTS),--inputs $(XPROP_INPUTS)) \
	  && echo "PASS check-xprop ($(xprop_label))" || { echo "FAIL check-xprop ($(xprop_label))"; exit 1; }

# The top's deck sees no pin of a memory that has no layout once that memory
# sits inside a partition, so the vias that land on the pin stand alone and
# break the M4 width rule. Every such marker must lie on one of those pins.
NESTED_PIN_RULE ?= M4.W.3
NESTED_PIN_REPORT ?= build/signoff/$(if $(filter eco,$(RELEASE_TOP)),mll_top-eco,mll_top-final)/drc/violations.txt
NESTED_PIN_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

check-nested-pins:
	$(PYTHON) scripts/check_nested_pins.py $(NESTED_PIN_RULE) $(NESTED_PIN_REPORT) $(call level_dir,mll_top)/final.def \
	  build/mll_lane_pair/final.def build/mll_flit/final.def -- $(NESTED_PIN_LEFS)
