# hand-off views of every level, one folder a level

ifndef PNR_RUN
include tools/tools.mk
endif
ifndef layout_stamp
include mk/layout.mk
endif

VIEW_LEVELS := mll_lane_pair mll_flit mll_top
VIEW_MODES := func shift
VIEWS_DIR := build/views
HANDOFF_SCRIPT := flow/common/handoff.tcl

# stamps and logs stay beside the views, not in them
view_work = build/views_work/$1
view_scripts = $(HANDOFF_SCRIPT) flow/$1/settings.tcl $(FLOW_COMMON) $(ROUTE_COMMON)

# The top's timing views are built on the partitions' final views of the same
# corner, whatever PARTITION_VIEW says: BLOCK_LIBS names the SS views, and
# corners.tcl swaps in those of the session's corner.
top_view_libs = $(foreach p,$(LAYOUT_PARTITIONS),build/$p/$p_$1.lib)
view_env = LEVEL=$1 BUILD_DIR=$(call level_dir,$1) SDC=$(SDC_$1) VIEWS_DIR=$(VIEWS_DIR)/$1 \
  $(if $(filter mll_top,$1),BLOCK_LIBS="$(call top_view_libs,ss)")

# copies of the layout's own files and of the constraints sign-off reads
define view_copy
$(call layout_stamp,views_work/$1,$2,$3,$3)
$(VIEWS_DIR)/$1/$2: $(call view_work,$1)/$2.inputs.sha256
	@mkdir -p $$(@D)
	cp $3 $$@
endef

# netlist with supply pins and parasitics, and the top's abstract
view_lef = $(if $(filter mll_top,$1),$(VIEWS_DIR)/$1/$1.lef)

define view_layout
$(call layout_stamp,views_work/$1,layout,$(call level_dir,$1)/final.odb $(call view_scripts,$1),$(call level_dir,$1)/final.odb)
$(VIEWS_DIR)/$1/$1_pg.v $(VIEWS_DIR)/$1/$1_nominal.spef $(call view_lef,$1) &: $(call view_work,$1)/layout.inputs.sha256
	@mkdir -p $(VIEWS_DIR)/$1
	$(call view_env,$1) $(if $(call view_lef,$1),VIEW_LEF=$(call view_lef,$1)) $(PNR_RUN) $(HANDOFF_SCRIPT) \
	  > $(call view_work,$1)/layout.log 2>&1 || (tail -20 $(call view_work,$1)/layout.log; exit 1)
endef

# the top's timing view of one corner, in a session of its own
define view_liberty
$(call layout_stamp,views_work/mll_top,liberty_$1,$(call level_dir,mll_top)/final.odb $(VIEWS_DIR)/mll_top/mll_top_nominal.spef \
  $(SDC_mll_top) $(call top_view_libs,$1) $(call view_scripts,mll_top),\
  $(call level_dir,mll_top)/final.odb $(VIEWS_DIR)/mll_top/mll_top_nominal.spef $(call top_view_libs,$1))
$(VIEWS_DIR)/mll_top/mll_top_$1.lib: $(call view_work,mll_top)/liberty_$1.inputs.sha256
	SDC_NO_DRIVERS=1 VIEW_CORNER=$1 $(call view_env,mll_top) $(PNR_RUN) $(HANDOFF_SCRIPT) \
	  > $(call view_work,mll_top)/liberty_$1.log 2>&1 || (tail -20 $(call view_work,mll_top)/liberty_$1.log; exit 1)
endef

# every level
$(foreach l,$(VIEW_LEVELS),$(eval $(call view_copy,$l,$l.gds,$(call level_dir,$l)/final.gds)))
$(foreach l,$(VIEW_LEVELS),$(eval $(call view_copy,$l,$l.v,$(call level_dir,$l)/final.v)))
$(foreach l,$(VIEW_LEVELS),$(foreach m,$(VIEW_MODES),$(eval $(call view_copy,$l,$l_$m.sdc,constraints/$l/$m.sdc))))
$(foreach l,$(VIEW_LEVELS),$(eval $(call view_layout,$l)))

# The partitions' abstracts and timing views are the ones the top was built
# on, so they are copied rather than written again.
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call view_copy,$p,$p.lef,build/$p/$p.lef)))
$(foreach p,$(LAYOUT_PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_copy,$p,$p_$c.lib,build/$p/$p_$c.lib))))
$(foreach c,$(VIEW_CORNERS),$(eval $(call view_liberty,$c)))

view_files = $(addprefix $(VIEWS_DIR)/$1/,$1.gds $1.lef $(foreach c,$(VIEW_CORNERS),$1_$c.lib) $1.v $1_pg.v \
  $1_nominal.spef $(foreach m,$(VIEW_MODES),$1_$m.sdc))

# views-mll_flit and views-mll_lane_pair also write the partitions' own views
.PHONY: views $(foreach l,$(VIEW_LEVELS),views-$l)
views: $(foreach l,$(VIEW_LEVELS),views-$l)
$(foreach l,$(VIEW_LEVELS),$(eval views-$l: $(call view_files,$l)))
