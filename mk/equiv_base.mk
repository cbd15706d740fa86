# the base's RTL against release 1.4's, level by level

EQUIV_BASE_RELEASE ?= 0a5614c
EQUIV_BASE_DIR ?= build/equiv_base
EQUIV_BASE_LEVELS := mll_flit mll_top
EQUIV_BASE_CLOCKS_mll_flit := core_clk
EQUIV_BASE_CLOCKS_mll_top := core_clk apb_pclk
# EQUIV_RTL_PROVE comes from tools/tools.mk
EQUIV_BASE_CASES := $(notdir $(wildcard tests/cases/equiv_*))

# Each tree's file list and black boxes come from its own mk/synth.mk, read by
# a plain make so that none of this make's variables reach it.
# $(call equiv_list,TREE,VARIABLE)
equiv_list = $$(env -u MAKEFLAGS -u MFLAGS make -s --no-print-directory -C $(1) -f mk/synth.mk \
  --eval 'equiv-list: ; @echo $$($(2))' equiv-list)

# $(call equiv_prove,WORK,LEVEL,CANDIDATE_TREE)
define equiv_prove
GOLDEN_FILES="$(call equiv_list,$(EQUIV_BASE_DIR)/release,RTL_$(2))" \
CANDIDATE_FILES="$(call equiv_list,$(3),RTL_$(2))" \
GOLDEN_BLACKBOXES="$(call equiv_list,$(EQUIV_BASE_DIR)/release,BLACKBOXES_$(2))" \
CANDIDATE_BLACKBOXES="$(call equiv_list,$(3),BLACKBOXES_$(2))" \
EQUIV_CLOCKS="$(EQUIV_BASE_CLOCKS_$(2))" \
$(EQUIV_RTL_PROVE) $(1) $(2) $(EQUIV_BASE_DIR)/release $(3)
endef

.PHONY: equiv-base equiv-base-release equiv-base-cases $(EQUIV_BASE_LEVELS:%=equiv-base-%) \
  $(EQUIV_BASE_CASES:%=equiv-base-case-%)

equiv-base: $(EQUIV_BASE_LEVELS:%=equiv-base-%)

# the release's sources, taken afresh from its commit and never kept in the tree
equiv-base-release:
	@rm -rf $(EQUIV_BASE_DIR)/release
	@mkdir -p $(EQUIV_BASE_DIR)/release
	git archive $(EQUIV_BASE_RELEASE) rtl mk/synth.mk | tar -x -C $(EQUIV_BASE_DIR)/release

$(EQUIV_BASE_LEVELS:%=equiv-base-%): equiv-base-%: equiv-base-release
	@if $(call equiv_prove,$(EQUIV_BASE_DIR)/$*,$*,.); then \
	  echo "PASS equiv-base $*: equal to release $(EQUIV_BASE_RELEASE)"; \
	else \
	  echo "FAIL equiv-base $*: see $(EQUIV_BASE_DIR)/$*"; exit 1; \
	fi

# Every case in tests/cases/equiv_* patches a copy of the tree for the level
# that its file names and must end as a difference (exit 1). A refusal or no
# answer fails the case.
equiv_case_level = $(strip $(shell cat tests/cases/$(1)/level 2> /dev/null))

equiv-base-cases: $(EQUIV_BASE_CASES:%=equiv-base-case-%)
	@[ -n "$(EQUIV_BASE_CASES)" ] || { echo "FAIL equiv-base-cases: no case in tests/cases"; exit 1; }

$(EQUIV_BASE_CASES:%=equiv-base-case-%): equiv-base-case-%: equiv-base-release
	@[ -n "$(call equiv_case_level,$*)" ] || { echo "FAIL equiv-base case $*: no level"; exit 1; }
	@rm -rf $(EQUIV_BASE_DIR)/cases/$*
	@mkdir -p $(EQUIV_BASE_DIR)/cases/$*/tree/mk
	@cp -r rtl $(EQUIV_BASE_DIR)/cases/$*/tree/
	@cp mk/synth.mk $(EQUIV_BASE_DIR)/cases/$*/tree/mk/
	@patch -s -p1 -d $(EQUIV_BASE_DIR)/cases/$*/tree < tests/cases/$*/rtl.patch \
	  || { echo "FAIL equiv-base case $*: the patch does not apply"; exit 1; }
	@result=0; \
	$(call equiv_prove,$(EQUIV_BASE_DIR)/cases/$*/proof,$(call equiv_case_level,$*),$(EQUIV_BASE_DIR)/cases/$*/tree) \
	  || result=$$?; \
	if [ $$result -eq 1 ]; then \
	  echo "PASS equiv-base case $*: $(call equiv_case_level,$*) differs from release $(EQUIV_BASE_RELEASE), as it must"; \
	else \
	  echo "FAIL equiv-base case $*: $(call equiv_case_level,$*) ended with exit $$result, not a difference"; exit 1; \
	fi
