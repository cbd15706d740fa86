# floorplan, power grid, scan and placement of every level

ifndef PNR_RUN
include tools/tools.mk
endif

LAYOUT_PARTITIONS := mll_flit mll_lane_pair
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) mll_top

# The extended-reach levels run the base's stage scripts with settings of
# their own, and the derivative's top places the released slice.
RT_LAYOUT_PARTITIONS := mll_flit_rt
RT_LAYOUT_TOPS := mll_top_rt
PNR_PARTITIONS := $(LAYOUT_PARTITIONS) $(RT_LAYOUT_PARTITIONS)
TOP_LEVELS := mll_top $(RT_LAYOUT_TOPS)
PNR_LEVELS := $(PNR_PARTITIONS) $(TOP_LEVELS)
STAGE_DIR_mll_flit_rt := flow/mll_flit
STAGE_DIR_mll_top_rt := flow/mll_top
SETTINGS_BASE_mll_flit_rt := flow/mll_flit/settings.tcl
SETTINGS_BASE_mll_top_rt := flow/mll_top/settings.tcl
stage_dir = $(or $(STAGE_DIR_$1),flow/$1)
settings = flow/$1/settings.tcl $(SETTINGS_BASE_$1)
TOP_PARTITIONS_mll_top := $(LAYOUT_PARTITIONS)
TOP_PARTITIONS_mll_top_rt := $(RT_LAYOUT_PARTITIONS) mll_lane_pair
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_place
OPENROAD ?= openroad
PICTURE_WIDTH ?= 1000
ROUTE_COMMON := flow/common/corners.tcl flow/common/clock.tcl
FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/abstract.tcl flow/common/eco.tcl flow/common/vt.tcl flow/common/handoff.tcl $(ROUTE_COMMON),$(wildcard flow/common/*.tcl))

# inputs of each level; a netlist given on the command line skips the synthesis target
NETLIST_mll_flit ?= build/mll_flit/synth/synth.v
NETLIST_mll_lane_pair ?= build/mll_lane_pair/synth/synth.v
NETLIST_mll_top ?= build/mll_top/synth/synth.v
NETLIST_mll_flit_rt ?= build/mll_flit_rt/synth/synth.v
NETLIST_mll_top_rt ?= build/mll_top_rt/synth/synth.v
SDC_mll_flit ?= constraints/mll_flit/func.sdc
SDC_mll_lane_pair ?= constraints/mll_lane_pair/func.sdc
SDC_mll_top ?= constraints/mll_top/func.sdc
SDC_mll_flit_rt ?= constraints/mll_flit_rt/func.sdc
SDC_mll_top_rt ?= constraints/mll_top_rt/func.sdc
# constraints that a level's own constraints source
SDC_BASE_mll_flit_rt := constraints/mll_flit/func.sdc
SDC_BASE_mll_top_rt := constraints/mll_top/func.sdc
sdc_inputs = $(SDC_$1) $(SDC_BASE_$1)
layout_synth = $(if $(filter command line,$(origin NETLIST_$1)),,synth-$1)

# Partition views read by the top: those of the finished layout, or with
# PARTITION_VIEW=placed the early abstracts of the placed partitions.
PARTITION_VIEW ?= final
partition_view_dir = $(if $(filter placed,$(PARTITION_VIEW)),build/$1/placed,build/$1)
top_block_lefs = $(foreach p,$(TOP_PARTITIONS_$1),$(call partition_view_dir,$p)/$p.lef)
top_block_libs = $(foreach p,$(TOP_PARTITIONS_$1),$(call partition_view_dir,$p)/$p_ss.lib)
TOP_BLOCK_LEFS := $(call top_block_lefs,mll_top)
TOP_BLOCK_LIBS := $(call top_block_libs,mll_top)

SPARES ?= doc/spares.csv
SPARE_CELLS ?= doc/spare_cells.csv

layout_env = LEVEL=$1 BUILD_DIR=build/$1 NETLIST=$(NETLIST_$1) SDC=$(SDC_$1) SPARES=$(SPARES) SPARE_CELLS=$(SPARE_CELLS) \
  $(if $(TOP_PARTITIONS_$1),BLOCK_LEFS="$(call top_block_lefs,$1)" BLOCK_LIBS="$(call top_block_libs,$1)")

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
previous_1_floorplan = $(call layout_synth,$1) $(call block_views,$1)
previous_2_pdn = build/$1/1_floorplan.odb
previous_3_scan = build/$1/2_pdn.odb
previous_4_place = build/$1/3_scan.odb
inputs_1_floorplan = $(NETLIST_$1)
inputs_4_place = $(SPARES) $(SPARE_CELLS)
block_views = $(if $(TOP_PARTITIONS_$1),$(call top_block_lefs,$1) $(call top_block_libs,$1))

define layout_stage
$(call layout_stamp,$1,$2,$(filter %.odb,$(call previous_$2,$1)) $(call inputs_$2,$1) $(call block_views,$1) $(call sdc_inputs,$1) \
  $(call stage_dir,$1)/$(script_$2).tcl $(call settings,$1) $(FLOW_COMMON),$(call previous_$2,$1))
build/$1/$2.odb: build/$1/$2.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) $(call stage_dir,$1)/$(script_$2).tcl > build/$1/$2.log 2>&1 || (tail -20 build/$1/$2.log; exit 1)
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# The top needs the partitions before its floorplan: their abstracts, and a
# timing view at the slow corner written in a session of its own. The view is
# written with SDC_NO_DRIVERS set, which leaves the driving cells out of the
# constraints, so that no arc counts their delay.
define layout_abstract
$(call layout_stamp,$1,5_abstract,build/$1/4_place.odb $(call sdc_inputs,$1) flow/common/abstract.tcl,build/$1/4_place.odb)
build/$1/placed/$1.lef build/$1/placed/$1_ss.lib &: build/$1/5_abstract.inputs.sha256
	@mkdir -p build/$1/placed
	SDC_NO_DRIVERS=1 LEVEL=$1 BUILD_DIR=build/$1/placed PLACED_ODB=build/$1/4_place.odb ABSTRACT_SDC=$(SDC_$1) $(PNR_RUN) flow/common/abstract.tcl > build/$1/5_abstract.log 2>&1 || (tail -20 build/$1/5_abstract.log; exit 1)
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call layout_abstract,$(level))))

.PHONY: $(foreach l,$(PNR_LEVELS),floorplan-$l place-$l picture-$l) check-floorplan layout

$(foreach l,$(PNR_LEVELS),$(eval floorplan-$l: build/$l/1_floorplan.odb))
$(foreach l,$(PNR_LEVELS),$(eval place-$l: build/$l/4_place.odb))
$(foreach l,$(PNR_PARTITIONS),$(eval place-$l: build/$l/placed/$l.lef))

layout: place-mll_top

# Pictures of the placed layouts. The view draws no cell under about a
# pixel, so it is drawn at twice the width and reduced to a small palette PNG.
CONVERT ?= convert

define layout_picture
build/$1/$1_place.png: build/$1/4_place.odb
	LEVEL=$1 DEF=build/$1/4_place.def WIDTH=$$$$(( 2 * $(PICTURE_WIDTH) )) PICTURE=build/$1/$1_place_full.png \
	  $(if $(TOP_PARTITIONS_$1),BLOCK_LEFS="$(call top_block_lefs,$1)") \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl > build/$1/picture.log 2>&1 \
	  || (tail -20 build/$1/picture.log; exit 1)
	$(CONVERT) build/$1/$1_place_full.png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$$@
picture-$1: build/$1/$1_place.png
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call layout_picture,$(level))))

# floorplan and scan targets held against each placed level
check-floorplan: $(foreach l,$(LAYOUT_LEVELS),build/$l/4_place.odb)
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  LEVEL=$$level DEF=build/$$level/4_place.def START_DEF=build/$$level/3_scan.def \
	    SETTINGS=flow/$$level/settings.tcl BLOCK_LEFS="$$(test $$level = mll_top && echo $(TOP_BLOCK_LEFS))" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

# clock tree and routing of the partitions
PYTHON_EXE ?= python3
KIT_GDS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_mll_flit := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
MACRO_LEFS_mll_flit_rt := $(MACRO_LEFS_mll_flit)
MACRO_GDS_mll_flit_rt ?=
MACRO_LEFS_mll_lane_pair := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
MACRO_GDS_mll_flit ?=
MACRO_GDS_mll_lane_pair ?=
# the kit's SRAM and regfile models come without a layout
GDS_ALLOW_EMPTY ?= fake.*

script_5_cts = cts
script_6_route = route
previous_5_cts = build/$1/4_place.odb
previous_6_route = build/$1/5_cts.odb
inputs_5_cts = $(ROUTE_COMMON)
inputs_6_route = $(ROUTE_COMMON)

$(foreach level,$(PNR_PARTITIONS),$(foreach stage,5_cts 6_route,$(eval $(call layout_stage,$(level),$(stage)))))

# ECO on the routed database: timing on extracted wires, repaired in place
# where it misses, then Vt by slack, fill, the final database, DEF and
# netlist, and the GDS merged from the kit's cell layouts and any macro
# layouts by path.
ECO_SCRIPT := flow/common/eco.tcl
VT_SCRIPT := flow/common/vt.tcl

define layout_finish
$(call layout_stamp,$1,6_eco,build/$1/6_route.odb $(call sdc_inputs,$1) $(ECO_SCRIPT) $(call settings,$1) \
  $(FLOW_COMMON) $(ROUTE_COMMON) $(if $(filter $(TOP_LEVELS),$1),$(TOP_SHIFT_BOUND)),build/$1/6_route.odb)
build/$1/6_eco.odb: build/$1/6_eco.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) $(ECO_SCRIPT) > build/$1/6_eco.log 2>&1 || (tail -20 build/$1/6_eco.log; exit 1)
$(call layout_stamp,$1,6_vt,build/$1/6_eco.odb $(call sdc_inputs,$1) $(VT_SCRIPT) $(call settings,$1) \
  $(FLOW_COMMON) $(ROUTE_COMMON) $(if $(filter $(TOP_LEVELS),$1),$(TOP_SHIFT_BOUND)),build/$1/6_eco.odb)
build/$1/6_vt.odb: build/$1/6_vt.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) $(VT_SCRIPT) > build/$1/6_vt.log 2>&1 || (tail -20 build/$1/6_vt.log; exit 1)
$(call layout_stamp,$1,7_finish,build/$1/6_vt.odb $(call sdc_inputs,$1) $(call stage_dir,$1)/finish.tcl $(call settings,$1) \
  $(FLOW_COMMON) $(ROUTE_COMMON),build/$1/6_vt.odb)
build/$1/final.odb build/$1/final.def build/$1/final.v &: build/$1/7_finish.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) $(call stage_dir,$1)/finish.tcl > build/$1/7_finish.log 2>&1 || (tail -20 build/$1/7_finish.log; exit 1)
build/$1/final.gds: build/$1/final.def flow/common/stream.py $(MACRO_GDS_$1)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/common/stream.py $1 build/$1/final.def $$@ \
	  $(KIT_LEFS) $(MACRO_LEFS_$1) $(KIT_GDS) $(MACRO_GDS_$1) > build/$1/7_gds.log 2>&1 || (tail -20 build/$1/7_gds.log; exit 1)
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call layout_finish,$(level))))

# Abstract and timing views of the finished partitions, one corner a
# session, from constraints without driving cells.
VIEW_CORNERS := ss tt ff

define layout_views
$(call layout_stamp,$1,8_views,build/$1/final.odb $(call sdc_inputs,$1) $(call stage_dir,$1)/views.tcl $(call settings,$1) \
  $(FLOW_COMMON) $(ROUTE_COMMON),build/$1/final.odb)
build/$1/$1.lef $(foreach c,$(VIEW_CORNERS),build/$1/$1_$c.lib) &: build/$1/8_views.inputs.sha256
	for corner in $(VIEW_CORNERS); do \
	  SDC_NO_DRIVERS=1 VIEW_CORNER=$$$$corner $(call layout_env,$1) $(PNR_RUN) $(call stage_dir,$1)/views.tcl \
	    > build/$1/8_views_$$$$corner.log 2>&1 || { tail -20 build/$1/8_views_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call layout_views,$(level))))

.PHONY: $(foreach l,$(PNR_PARTITIONS),cts-$l route-$l gds-$l views-$l) $(foreach l,$(PNR_LEVELS),eco-$l)
$(foreach l,$(PNR_LEVELS),$(eval eco-$l: build/$l/6_eco.odb))
$(foreach l,$(PNR_PARTITIONS),$(eval cts-$l: build/$l/5_cts.odb))
$(foreach l,$(PNR_PARTITIONS),$(eval route-$l: build/$l/6_route.odb))
$(foreach l,$(PNR_PARTITIONS),$(eval gds-$l: build/$l/final.gds build/$l/final.v))
$(foreach l,$(PNR_PARTITIONS),$(eval views-$l: build/$l/$l.lef))

# pictures of the finished partitions
define layout_route_picture
build/$1/$1_route.png: build/$1/final.def
	LEVEL=$1 DEF=build/$1/final.def WIDTH=$$$$(( 2 * $(PICTURE_WIDTH) )) PICTURE=build/$1/$1_route_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl > build/$1/picture_route.log 2>&1 \
	  || (tail -20 build/$1/picture_route.log; exit 1)
	$(CONVERT) build/$1/$1_route_full.png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$$@
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call layout_route_picture,$(level))))

# The top through clock tree and global route, on the partitions' final views.
script_6_groute = route
previous_6_groute = build/$1/5_cts.odb
TOP_SHIFT_BOUND := flow/mll_top/shift_bound.tcl
inputs_5_cts = $(ROUTE_COMMON) $(if $(filter $(TOP_LEVELS),$1),$(TOP_SHIFT_BOUND))
inputs_6_groute = $(ROUTE_COMMON) $(TOP_SHIFT_BOUND)

$(foreach top,$(TOP_LEVELS),$(eval $(call layout_stage,$(top),5_cts)))
$(foreach top,$(TOP_LEVELS),$(eval $(call layout_stage,$(top),6_groute)))

.PHONY: $(foreach top,$(TOP_LEVELS),cts-$(top) route-$(top))
$(foreach top,$(TOP_LEVELS),$(eval cts-$(top): build/$(top)/5_cts.odb))
$(foreach top,$(TOP_LEVELS),$(eval route-$(top): build/$(top)/6_groute.odb))

# The top's detailed route, fill and GDS, with the partitions merged in from
# their final layouts. Detailed routing starts from the global route's database,
# which the route stage writes only when it is clean.
define top_detail
$(call layout_stamp,$1,6_route,build/$1/6_groute.odb $(call sdc_inputs,$1) $(call stage_dir,$1)/detail.tcl \
  $(call settings,$1) $(FLOW_COMMON) $(ROUTE_COMMON) $(TOP_SHIFT_BOUND),build/$1/6_groute.odb)
build/$1/6_route.odb: build/$1/6_route.inputs.sha256
	$(call layout_env,$1) $(PNR_RUN) $(call stage_dir,$1)/detail.tcl > build/$1/6_route.log 2>&1 || (tail -20 build/$1/6_route.log; exit 1)
MACRO_LEFS_$1 := $(call top_block_lefs,$1)
MACRO_GDS_$1 := $(foreach p,$(TOP_PARTITIONS_$1),build/$p/final.gds)
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call top_detail,$(top))))
$(foreach top,$(TOP_LEVELS),$(eval $(call layout_finish,$(top))))

# Route pictures of the top, drawn with KLayout from the final DEF: the whole
# die, and four panels of one stretch of the crossbar band. The memories are
# found in the partitions' own DEFs, since the top knows the partitions only
# by their abstracts. Both are drawn large and reduced, so that a cell under
# a pixel still shows as shading.
BAND_PICTURE_WIDTH ?= 1200
TOP_PICTURE_VIEWS := $(KIT_LEFS) $(TOP_BLOCK_LEFS) $(MACRO_LEFS_mll_flit) $(MACRO_LEFS_mll_lane_pair) \
  $(foreach p,$(LAYOUT_PARTITIONS),build/$p/final.def)

build/mll_top/mll_top_route.png build/mll_top/mll_top_band.png &: build/mll_top/final.def $(TOP_PICTURE_VIEWS) \
  flow/common/picture_top.py
	WIDTH=$$(( 4 * $(PICTURE_WIDTH) )) BAND_WIDTH=$$(( 2 * $(BAND_PICTURE_WIDTH) )) CONVERT=$(CONVERT) \
	  $(PYTHON_EXE) flow/common/picture_top.py build/mll_top/final.def build/mll_top/mll_top_route_full.png \
	  build/mll_top/mll_top_band_full.png $(TOP_PICTURE_VIEWS) > build/mll_top/picture_route.log 2>&1 \
	  || (tail -20 build/mll_top/picture_route.log; exit 1)
	$(CONVERT) build/mll_top/mll_top_route_full.png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:build/mll_top/mll_top_route.png
	$(CONVERT) build/mll_top/mll_top_band_full.png -resize $(BAND_PICTURE_WIDTH)x -colors 64 PNG8:build/mll_top/mll_top_band.png

.PHONY: $(foreach top,$(TOP_LEVELS),gds-$(top)) picture-route-mll_top
$(foreach top,$(TOP_LEVELS),$(eval gds-$(top): build/$(top)/final.gds build/$(top)/final.v))
picture-route-mll_top: build/mll_top/mll_top_route.png build/mll_top/mll_top_band.png
