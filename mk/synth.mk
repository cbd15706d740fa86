LEVELS ?= mll_lane_pair mll_flit mll_top
PARTITIONS ?= mll_lane_pair mll_flit

# sources in compile order: packages first, then the wrappers
RTL_PACKAGES := rtl/common/mll_pkg.sv $(sort $(filter-out rtl/common/mll_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL_COMMON := $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)))
rtl_dir = $(sort $(filter-out %_pkg.sv,$(wildcard rtl/$(1)/*.sv)))

RTL_mll_lane_pair := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,lane_pair)
RTL_mll_flit := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,flit)
RTL_mll_top := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,lane_pair) $(call rtl_dir,flit) $(call rtl_dir,top)

# the top is built with its partitions as black boxes, or against their
# timing views once PARTITION_VIEWS names them
BLACKBOXES_mll_top := $(PARTITIONS)
PARTITION_VIEWS ?=
VIEWS_mll_top = $(PARTITION_VIEWS)

RESETS_mll_top := core_rst_n apb_preset_n
RESETS_mll_lane_pair := core_rst_n
RESETS_mll_flit := core_rst_n

synth_inputs = $(RTL_$(1)) constraints/$(1)/func.sdc $(SYNTH_SCRIPT) $(VIEWS_$(1))

.PHONY: synth $(addprefix synth-,$(LEVELS)) FORCE
FORCE:

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# A stage reruns when the content of its inputs changes, not their dates: the
# stamp holds their sums and is rewritten only when one of them differs.
$(LEVELS:%=build/%/synth/inputs.sha256): build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "files: $(call synth_inputs,$*)"; echo "blackboxes: $(BLACKBOXES_$*)"; \
	  sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LEVELS:%=build/%/synth/synth.v): build/%/synth/synth.v: build/%/synth/inputs.sha256
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*/func.sdc \
	SYNTH_FILES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_VIEWS="$(VIEWS_$*)" SYNTH_RESETS="$(RESETS_$*)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(@D)/results.rpt | tr '\n' ' ' | sed 's/^/$*: /'; echo

$(LEVELS:%=build/%/synth.v): build/%/synth.v: build/%/synth/synth.v
	cp $< $@
