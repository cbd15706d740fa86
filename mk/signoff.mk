LEVELS ?= mll_lane_pair mll_flit mll_top

SIGNOFF ?= signoff

# early sign-off: constraints on the placed DEF where a level is placed,
# else on its synthesized netlist
early_input = $(if $(wildcard build/$(1)/4_place.def),build/$(1)/4_place.def,build/$(1)/synth.v)

.PHONY: early $(addprefix early-,$(LEVELS)) signoff $(addprefix signoff-,$(LEVELS)) test

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: build/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(call early_input,$*) --out build/signoff-early/$*

# design and testbench of the top, on the RTL
test:
	$(SIGNOFF) run signoff/mll_top.toml --only lock,design,bench --out build/signoff-test

# Whole sign-off of the release, partitions first: the top's levels check
# reads their runs from the default folder. Each level is rebuilt to GDS by
# the layout targets, and the release's top is the ECO of mk/top_eco.mk
# (RELEASE_TOP=frozen signs off the tree's own top instead). The views and
# the own checks run even when a level fails, and the status of all three
# steps is the result.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-mll_lane_pair || status=1; \
	$(MAKE) --no-print-directory -k signoff-mll_flit || status=1; \
	$(MAKE) --no-print-directory -k $(if $(filter eco,$(RELEASE_TOP)),signoff-eco,signoff-mll_top) || status=1; \
	$(MAKE) --no-print-directory -k views || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# The top's sign-off reads the partitions' runs but does not start them, since a
# second run of a partition empties its folder: make signoff runs them first.

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

$(addprefix signoff-,$(LEVELS)): signoff-%: gds-%
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The top's sign-off feeds its grid at the bump plan's points, kept in
# signoff/mll_top.bumps.toml. They are generated from the grid and must
# still lie on its M9 straps: make bumps writes them anew after a change to
# the outline or the grid, and check-bumps fails when the file is stale.
BUMPS_DEF ?= build/mll_top/2_pdn.def

# the grid stage writes its DEF beside its database
build/mll_top/2_pdn.def: build/mll_top/2_pdn.odb ;

.PHONY: bumps check-bumps
bumps: $(BUMPS_DEF)
	$(PYTHON_EXE) scripts/bump_sources.py $(BUMPS_DEF) signoff/mll_top.bumps.toml

check-bumps: $(BUMPS_DEF)
	@mkdir -p build/mll_top
	$(PYTHON_EXE) scripts/bump_sources.py $(BUMPS_DEF) build/mll_top/bumps.toml
	@cmp -s signoff/mll_top.bumps.toml build/mll_top/bumps.toml \
	  || { echo "FAIL check-bumps: signoff/mll_top.bumps.toml does not match the grid of $(BUMPS_DEF); run make bumps"; exit 1; }
	@echo "PASS check-bumps"

signoff-mll_top: check-bumps

# Release 1.3's top, the ECO on release 1.2's, after the partitions, which it
# first holds to release 1.2's files.
.PHONY: signoff-eco
signoff-eco: check-bumps check-base-mll_lane_pair check-base-mll_flit gds-eco
	$(SIGNOFF) run signoff/mll_top_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)
