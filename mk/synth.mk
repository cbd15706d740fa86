LEVELS ?= mll_lane_pair mll_flit mll_top
PARTITIONS ?= mll_lane_pair mll_flit
# the extended-reach derivative: its own flit partition and top around the base's slice
RT_LEVELS ?= mll_flit_rt mll_top_rt
RT_PARTITIONS ?= mll_lane_pair mll_flit_rt

# sources in compile order: packages first, then the wrappers. The flit
# partitions and the tops of the two configurations share their bodies, which
# are included from rtl/flit and rtl/top.
RTL_PACKAGES := rtl/common/mll_pkg.sv $(sort $(filter-out rtl/common/mll_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL_COMMON := $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)))
RTL_INCLUDES := $(sort $(wildcard rtl/*/*.svh))
RTL_INCDIRS := rtl/flit rtl/top
rtl_dir = $(sort $(filter-out %_pkg.sv,$(wildcard rtl/$(1)/*.sv)))
RTL_FLIT_UNITS := $(filter-out rtl/flit/mll_flit.sv rtl/flit/mll_flit_rt.sv,$(call rtl_dir,flit))
RTL_TOP_UNITS := $(filter-out rtl/top/mll_top.sv rtl/top/mll_top_rt.sv,$(call rtl_dir,top))

RTL_mll_lane_pair := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,lane_pair)
RTL_mll_flit := $(RTL_PACKAGES) $(RTL_COMMON) $(filter-out %_rt.sv,$(call rtl_dir,flit))
RTL_mll_top := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,lane_pair) $(filter-out %_rt.sv,$(call rtl_dir,flit) $(call rtl_dir,top))
RTL_mll_flit_rt := $(RTL_PACKAGES) $(RTL_COMMON) rtl/flit/mll_flit_rt.sv $(RTL_FLIT_UNITS)
RTL_mll_top_rt := $(RTL_PACKAGES) $(RTL_COMMON) $(call rtl_dir,lane_pair) rtl/flit/mll_flit_rt.sv $(RTL_FLIT_UNITS) \
  $(RTL_TOP_UNITS) rtl/top/mll_top_rt.sv

# the top is built with its partitions as black boxes, or against their
# timing views once PARTITION_VIEWS names them
BLACKBOXES_mll_top := $(PARTITIONS)
BLACKBOXES_mll_top_rt := $(RT_PARTITIONS)
PARTITION_VIEWS ?=
VIEWS_mll_top = $(PARTITION_VIEWS)
RT_PARTITION_VIEWS ?=
VIEWS_mll_top_rt = $(RT_PARTITION_VIEWS)

RESETS_mll_top := core_rst_n apb_preset_n
RESETS_mll_top_rt := core_rst_n apb_preset_n
RESETS_mll_lane_pair := core_rst_n
RESETS_mll_flit := core_rst_n
RESETS_mll_flit_rt := core_rst_n

synth_inputs = $(RTL_$(1)) $(RTL_INCLUDES) constraints/$(1)/func.sdc $(SYNTH_SCRIPT) $(VIEWS_$(1))
SYNTH_LEVELS := $(LEVELS) $(RT_LEVELS)

.PHONY: synth synth-rt $(addprefix synth-,$(SYNTH_LEVELS)) FORCE
FORCE:

synth: $(addprefix synth-,$(LEVELS))
synth-rt: $(addprefix synth-,$(RT_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/synth.v

# A stage reruns when the content of its inputs changes, not their dates: the
# stamp holds their sums and is rewritten only when one of them differs.
$(SYNTH_LEVELS:%=build/%/synth/inputs.sha256): build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "files: $(call synth_inputs,$*)"; echo "blackboxes: $(BLACKBOXES_$*)"; \
	  sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_LEVELS:%=build/%/synth/synth.v): build/%/synth/synth.v: build/%/synth/inputs.sha256
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*/func.sdc \
	SYNTH_FILES="$(RTL_$*)" SYNTH_INCDIRS="$(RTL_INCDIRS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_VIEWS="$(VIEWS_$*)" SYNTH_RESETS="$(RESETS_$*)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(@D)/results.rpt | tr '\n' ' ' | sed 's/^/$*: /'; echo

$(SYNTH_LEVELS:%=build/%/synth.v): build/%/synth.v: build/%/synth/synth.v
	cp $< $@
