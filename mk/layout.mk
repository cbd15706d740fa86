# floorplan, power grid, scan and placement of every level

ifndef PNR_RUN
include tools/tools.mk
endif

LAYOUT_PARTITIONS := mll_flit mll_lane_pair
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) mll_top
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_place
OPENROAD ?= openroad
PICTURE_WIDTH ?= 1000
FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/abstract.tcl,$(wildcard flow/common/*.tcl))

# inputs of each level; a netlist given on the command line skips the synthesis target
NETLIST_mll_flit ?= build/mll_flit/synth/synth.v
NETLIST_mll_lane_pair ?= build/mll_lane_pair/synth/synth.v
NETLIST_mll_top ?= build/mll_top/synth/synth.v
SDC_mll_flit ?= constraints/mll_flit/func.sdc
SDC_mll_lane_pair ?= constraints/mll_lane_pair/func.sdc
SDC_mll_top ?= constraints/mll_top/func.sdc
layout_synth = $(if $(filter command line,$(origin NETLIST_$1)),,synth-$1)

# partition views read by the top
TOP_BLOCK_LEFS := $(foreach p,$(LAYOUT_PARTITIONS),build/$p/$p.lef)
TOP_BLOCK_LIBS := $(foreach p,$(LAYOUT_PARTITIONS),build/$p/$p_ss.lib)

layout_env = LEVEL=$1 BUILD_DIR=build/$1 NETLIST=$(NETLIST_$1) SDC=$(SDC_$1) \
  $(if $(filter mll_top,$1),BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)")

# Content stamps: a stage reruns when the sha256 of its inputs changes, not
# their dates. The stamp is rewritten only when the sum differs, so its date
# moves only then, and make compares that date.
.PHONY: layout-force
layout-force:

define layout_stamp
build/$1/$2.inputs.sha256: layout-force | $4
	@mkdir -p build/$1
	@sha256sum $3 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# each stage: its script, the checkpoint it reads and what must be built first
script_1_floorplan = floorplan
script_2_pdn = pdn
script_3_scan = scan
script_4_place = place
previous_1_floorplan = $(call layout_synth,$1) $(if $(filter mll_top,$1),$(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS))
previous_2_pdn = build/$1/1_floorplan.odb
previous_3_scan = build/$1/2_pdn.odb
previous_4_place = build/$1/3_scan.odb
inputs_1_floorplan = $(NETLIST_$1)
block_views = $(if $(filter mll_top,$1),$(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS))

define layout_stage
$(call layout_stamp,$1,$2,$(filter %.odb,$(call previous_$2,$1)) $(call inputs_$2,$1) $(call block_views,$1) $(SDC_$1) \
  flow/$1/$(script_$2).tcl flow/$1/settings.tcl $(FLOW_COMMON),$(call previous_$2,$1))
build/$1/$2.odb: build/$1/$2.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) flow/$1/$(script_$2).tcl > build/$1/$2.log 2>&1 || (tail -20 build/$1/$2.log; exit 1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# The top needs the partitions before its floorplan: their abstracts, and a
# timing view at the slow corner written in a session of its own. The view is
# written with SDC_NO_DRIVERS set, which leaves the driving cells out of the
# constraints, so that no arc counts their delay.
define layout_abstract
$(call layout_stamp,$1,5_abstract,build/$1/4_place.odb $(SDC_$1) flow/common/abstract.tcl,build/$1/4_place.odb)
build/$1/$1.lef build/$1/$1_ss.lib &: build/$1/5_abstract.inputs.sha256
	SDC_NO_DRIVERS=1 LEVEL=$1 BUILD_DIR=build/$1 ABSTRACT_SDC=$(SDC_$1) $(PNR_RUN) flow/common/abstract.tcl > build/$1/5_abstract.log 2>&1 || (tail -20 build/$1/5_abstract.log; exit 1)
endef

$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_abstract,$(level))))

.PHONY: $(foreach l,$(LAYOUT_LEVELS),floorplan-$l place-$l picture-$l) check-floorplan layout

$(foreach l,$(LAYOUT_LEVELS),$(eval floorplan-$l: build/$l/1_floorplan.odb))
$(foreach l,$(LAYOUT_LEVELS),$(eval place-$l: build/$l/4_place.odb))
$(foreach l,$(LAYOUT_PARTITIONS),$(eval place-$l: build/$l/$l.lef))

layout: place-mll_top

# Pictures of the placed layouts. The view draws no cell under about a
# pixel, so it is drawn at twice the width and reduced to a small palette PNG.
CONVERT ?= convert

define layout_picture
build/$1/$1_place.png: build/$1/4_place.odb
	LEVEL=$1 DEF=build/$1/4_place.def WIDTH=$$$$(( 2 * $(PICTURE_WIDTH) )) PICTURE=build/$1/$1_place_full.png \
	  $(if $(filter mll_top,$1),BLOCK_LEFS="$(TOP_BLOCK_LEFS)") \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl > build/$1/picture.log 2>&1 \
	  || (tail -20 build/$1/picture.log; exit 1)
	$(CONVERT) build/$1/$1_place_full.png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$$@
picture-$1: build/$1/$1_place.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture,$(level))))

# floorplan and scan targets held against each placed level
check-floorplan: $(foreach l,$(LAYOUT_LEVELS),build/$l/4_place.odb)
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  LEVEL=$$level DEF=build/$$level/4_place.def START_DEF=build/$$level/3_scan.def \
	    SETTINGS=flow/$$level/settings.tcl BLOCK_LEFS="$$(test $$level = mll_top && echo $(TOP_BLOCK_LEFS))" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl || status=1; \
	done; exit $$status
