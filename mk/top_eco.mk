# Metal-only change on a released top (release 1.3 was DR-49's fix on release
# 1.2's top, built so at commit 09cde37; make rebuild-1.3 builds it again).
# The tree's RTL and scripts stay those of the base release, so make rebuilds
# its database (make base-LEVEL with BASE_COMMIT and BASE_RECORD). The
# change's RTL and bench edits are patches in eco/NAME, applied to a copy,
# and its layout change is eco/NAME/patch.tcl on the rebuilt database, run
# with ECO=NAME and RELEASE_TOP=eco. No ECO is open in this tree.

ifndef PNR_RUN
include tools/tools.mk
endif

ECO ?=

ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SRC := build/eco/src
ECO_LEVEL := build/mll_top_eco
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f)) design.json scripts/eco_design.py
PYTHON_EXE ?= python3

# sources of the top after the patches, in the tree's order: those that a
# patch changes from the copy, the rest from the tree
ECO_CHANGED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES) /dev/null)
ECO_RTL_mll_top = $(foreach file,$(RTL_mll_top),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SRC)/$(file),$(file)))

# The copy is made again whenever a source or a patch changes. Each patch
# must apply exactly.
.PHONY: eco-src
eco-src: $(ECO_SRC)/inputs.sha256

$(ECO_SRC)/inputs.sha256: FORCE
	@mkdir -p build/eco
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > build/eco/src.inputs.new
	@if [ -f $@ ] && cmp -s build/eco/src.inputs.new $@; then rm build/eco/src.inputs.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ \
	  && for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -s < $$patch \
	      || { echo "FAIL eco-src: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	  done && $(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) $(ECO_SRC)/design.json \
	  && mv build/eco/src.inputs.new $@ && echo "eco-src: $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"; fi

# synthesis of the patched top
$(ECO_LEVEL)/synth/inputs.sha256: FORCE | eco-src
	@mkdir -p $(@D)
	@{ echo "files: $(ECO_RTL_mll_top)"; echo "blackboxes: $(BLACKBOXES_mll_top)"; \
	  sha256sum $(ECO_RTL_mll_top) constraints/mll_top/func.sdc $(SYNTH_SCRIPT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LEVEL)/synth/synth.v: $(ECO_LEVEL)/synth/inputs.sha256
	SYNTH_TOP=mll_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/mll_top/func.sdc \
	SYNTH_FILES="$(ECO_RTL_mll_top)" SYNTH_BLACKBOXES="$(BLACKBOXES_mll_top)" SYNTH_VIEWS="" \
	SYNTH_RESETS="$(RESETS_mll_top)" SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(@D)/results.rpt | tr '\n' ' ' | sed 's/^/mll_top_eco: /'; echo

$(ECO_LEVEL)/synth.v: $(ECO_LEVEL)/synth/synth.v
	cp $< $@

# The metal-only change: release 1.2's top (make base-mll_top) with the
# patch script routed in, on the partitions' views of this build, which
# equal release 1.2's.
ECO_BASE := build/base/mll_top
ECO_SCRIPTS := eco/metal.tcl eco/hold_layer.py $(ECO_DIR)/patch.tcl $(ECO_DIR)/settings.tcl

$(eval $(call layout_stamp,mll_top_eco,8_metal,$(ECO_BASE)/final.odb $(ECO_BASE)/final.gds $(ECO_SCRIPTS) \
  $(SDC_mll_top) flow/mll_top/settings.tcl $(FLOW_COMMON) $(ROUTE_COMMON) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS),\
  base-mll_top check-base-mll_lane_pair check-base-mll_flit $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)))

$(ECO_LEVEL)/final.odb $(ECO_LEVEL)/final.def $(ECO_LEVEL)/final.v $(ECO_LEVEL)/final.spef &: $(ECO_LEVEL)/8_metal.inputs.sha256
	BASE_ODB=$(ECO_BASE)/final.odb BASE_GDS=$(ECO_BASE)/final.gds PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_SETTINGS=$(ECO_DIR)/settings.tcl PYTHON_EXE=$(PYTHON_EXE) \
	  LEVEL=mll_top BUILD_DIR=$(ECO_LEVEL) SDC=$(SDC_mll_top) BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	  $(PNR_RUN) eco/metal.tcl > $(ECO_LEVEL)/8_metal.log 2>&1 || (tail -20 $(ECO_LEVEL)/8_metal.log; exit 1)

$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/final.def flow/common/stream.py $(MACRO_GDS_mll_top)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/common/stream.py mll_top $(ECO_LEVEL)/final.def $@ \
	  $(KIT_LEFS) $(MACRO_LEFS_mll_top) $(KIT_GDS) $(MACRO_GDS_mll_top) > $(ECO_LEVEL)/7_gds.log 2>&1 \
	  || (tail -20 $(ECO_LEVEL)/7_gds.log; exit 1)

# masks that the change touched, from the base and final GDS
$(ECO_LEVEL)/layers.txt: $(ECO_LEVEL)/final.gds scripts/compare_layers.py
	$(PYTHON_EXE) scripts/compare_layers.py $(ECO_BASE)/final.gds $< --top mll_top --report $@ \
	  > $(ECO_LEVEL)/layers.log 2>&1 || (tail -20 $(ECO_LEVEL)/layers.log; exit 1)

.PHONY: synth-eco gds-eco layers-eco eco-apply
synth-eco: $(ECO_LEVEL)/synth.v
gds-eco: $(ECO_LEVEL)/synth.v $(ECO_LEVEL)/final.gds $(ECO_LEVEL)/final.v $(ECO_LEVEL)/layers.txt $(ECO_LEVEL)/eco.png

# For the next all-layer tape-out the patches join the tree, and every level
# is then built from the RTL as before.
eco-apply:
	@for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "eco-apply: $(ECO_PATCHES) applied to the tree; remove them from $(ECO_DIR) with the commit that keeps the result"

endif

# The release's top is the tree's own, in build/mll_top; RELEASE_TOP=eco takes
# the ECO's top in build/mll_top_eco for views and checks instead.
RELEASE_TOP ?= tree
ECO_LEVEL := build/mll_top_eco
level_dir = $(if $(and $(filter mll_top,$1),$(filter eco,$(RELEASE_TOP))),$(ECO_LEVEL),build/$1)

ifneq ($(ECO),)

# the partitions that the ECO leaves alone must still be the base release's
check-base-mll_lane_pair: gds-mll_lane_pair
check-base-mll_flit: gds-mll_flit

# picture of the routing round the patch, changed shapes in red: the box in
# um, x0 y0 x1 y1, round the spares and cells that the patch joins
ECO_PICTURE_BOX ?=
CONVERT ?= convert

$(ECO_LEVEL)/eco.png: $(ECO_LEVEL)/final.gds eco/picture.py
	CONVERT=$(CONVERT) $(PYTHON_EXE) eco/picture.py $(ECO_BASE)/final.gds $< mll_top $(ECO_PICTURE_BOX) $@ \
	  > $(ECO_LEVEL)/picture.log 2>&1 || (tail -20 $(ECO_LEVEL)/picture.log; exit 1)

.PHONY: picture-eco
picture-eco: $(ECO_LEVEL)/eco.png

endif
