# sign-off of the extended-reach derivative, beside the base's

RT_LEVELS ?= mll_flit_rt mll_top_rt

.PHONY: early-rt $(addprefix early-,$(RT_LEVELS)) signoff-rt $(addprefix signoff-,$(RT_LEVELS)) test-rt

early-rt: $(addprefix early-,$(RT_LEVELS))

$(addprefix early-,$(RT_LEVELS)): early-%: build/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(call early_input,$*) --out build/signoff-early/$*

# design and testbench of the extended-reach top, on the RTL
test-rt:
	$(SIGNOFF) run signoff/mll_top_rt.toml --only lock,design,bench --out build/signoff-test-rt

# The derivative's top places the released slice, whose final files must
# keep release 1.4's sums, and reads the partitions' runs from the default
# folders as the base's top does.
RT_BASE_RECORD ?= runs/release-1.4.rst

signoff-rt: signoff-mll_top_rt

signoff-mll_top_rt: signoff-mll_lane_pair signoff-mll_flit_rt check-rt-slice

.PHONY: check-rt-slice
check-rt-slice: gds-mll_lane_pair
	$(MAKE) --no-print-directory check-base-mll_lane_pair BASE_RECORD=$(RT_BASE_RECORD)

$(addprefix signoff-,$(RT_LEVELS)): signoff-%: gds-%
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(SIGNOFF_ARGS)
