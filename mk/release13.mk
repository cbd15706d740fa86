# Release 1.3 rebuilt from its commits. Its top is a metal-only change on
# release 1.2's: make in a worktree of the release commit 09cde37 builds the
# partitions and the ECO, and that make rebuilds release 1.2's top as the
# ECO's base from a worktree of 1b66b75 of its own. The final DEF, GDS and
# netlist of every level must equal the sums of runs/release-1.3.rst.

R13_COMMIT ?= 09cde37
R13_RECORD ?= runs/release-1.3.rst
R13_JOBS ?= 2
R13_THREADS ?= 8
R13_DIR := build/release-1.3
R13_TREE := $(R13_DIR)/worktree
# level in the record, and its folder in the release's build
R13_LEVELS := mll_lane_pair:mll_lane_pair mll_flit:mll_flit mll_top_eco:mll_top_eco

.PHONY: rebuild-1.3 check-rebuild-1.3

# The release's make runs with none of this make's flags or variables, and
# with the thread count of its own builds, since the router's result depends
# on it.
rebuild-1.3:
	@mkdir -p $(R13_DIR)
	@( flock 9 || exit 1; $(call worktree_setup,$(R13_TREE),$(R13_COMMIT)); \
	  env -u MAKEFLAGS -u MFLAGS make -C $(R13_TREE) -j $(R13_JOBS) THREADS=$(R13_THREADS) \
	    gds-mll_lane_pair gds-mll_flit gds-eco ) 9> $(R13_DIR)/worktree.lock
	@$(MAKE) --no-print-directory check-rebuild-1.3

check-rebuild-1.3:
	@status=0; for pair in $(R13_LEVELS); do \
	  $(base_script) --record $(R13_RECORD) --level $${pair%%:*} --dir $(R13_TREE)/build/$${pair##*:} || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "PASS rebuild-1.3: every level's final files equal $(R13_RECORD)"; \
	else echo "FAIL rebuild-1.3: final files differ from $(R13_RECORD)"; fi; exit $$status
