LEVELS ?= mll_lane_pair mll_flit mll_top

# the main partition is placed in CI
CI_LEVEL := mll_flit
# faults plants release 1.2's sequencer (DR-49) and the lane set taken at a failed SELECT, which the
# bench must catch
CI_BENCH_CHECKS ?= lock,design,bench,mutants,coverage,faults
# the top's early check goes before placement, which writes the flit partition's
# slow view alone, and the early check then refuses the missing corners
CI_STEPS := bench sim base-cases report-cases prove early-mll_top early-mll_lane_pair place layout spares equiv early-mll_flit \
  floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s), build/ci/$$step.log:"; \
	    tail -15 build/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# testbench on the RTL
ci-bench:
	$(SIGNOFF) run signoff/mll_top.toml --only $(CI_BENCH_CHECKS) --out build/ci/signoff-bench

# the power, area and hold-group reports against made-up levels with an unknown cell
ci-report-cases:
	$(MAKE) --no-print-directory check-power-area-cases
	$(MAKE) --no-print-directory check-hold-groups-cases

# the base check against a wrong and a matching record
ci-base-cases:
	$(MAKE) --no-print-directory check-base-cases

# the bench runs outside sign-off's twelve, which ci-bench runs
ci-sim:
	$(MAKE) --no-print-directory sim SIM_RUNS="$(SIM_RUNS_MORE)"

# the replay offset's bound, and the wrong bit that must fail
ci-prove:
	$(MAKE) --no-print-directory prove
	! $(MAKE) --no-print-directory prove PROVE_TASK=wrong_bit

ci-place:
	$(MAKE) --no-print-directory place-$(CI_LEVEL)

# legal macros, connected supplies and taps on the placed DEF; unconstrained
# endpoints and constraints that match nothing fail the early step below
ci-layout: ci-place
	$(SIGNOFF) run signoff/$(CI_LEVEL).toml --only placement,macros,grid -D layout=4_place --out build/ci/signoff-layout

# spare groups of the placed partition against their plan
ci-spares: ci-place
	$(MAKE) --no-print-directory check-spares LAYOUT=4_place SPARES_LEVELS=$(CI_LEVEL)

# placed netlist against the RTL, scan held off
ci-equiv: ci-place
	DB=build/$(CI_LEVEL)/4_place.odb NETLIST=build/$(CI_LEVEL)/4_place.v $(PNR_RUN) tools/write_netlist.tcl
	$(EQUIV_PROVE) build/$(CI_LEVEL)/equiv $(CI_LEVEL) build/$(CI_LEVEL)/4_place.v build/$(CI_LEVEL)/synth/stages $(RTL_$(CI_LEVEL))

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	$(MAKE) --no-print-directory early-$*

# CI does not route, so the top is floorplanned on the placed partitions' abstracts
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan PARTITION_VIEW=placed
