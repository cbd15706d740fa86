# base of a metal-only change, rebuilt from the release commit

# the base release's commit and record, given on the command line for a
# metal-only change (release 1.3 took 1b66b75 and runs/release-1.2.rst)
BASE_COMMIT ?=
BASE_RECORD ?=
BASE_JOBS ?= 2
BASE_DIR := build/base
BASE_TREE := $(BASE_DIR)/worktree
BASE_LEVELS := mll_lane_pair mll_flit mll_top
BASE_FILES := final.def final.gds final.v final.odb final.spef
PYTHON ?= python3

base_script = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_base.py
base_check = $(base_script) --record $(BASE_RECORD)

# A worktree left by an emptied build folder is pruned first. One that is
# present must be a clean checkout of the release commit.
# $(call worktree_setup,TREE,COMMIT)
define worktree_setup
git worktree prune || exit 1; \
commit=$$(git rev-parse -q --verify '$(2)^{commit}') \
  || { echo "FAIL worktree: $(2) is not a commit of this repository"; exit 1; }; \
if [ ! -e $(1) ]; then \
  git worktree add --detach $(1) $$commit || exit 1; \
fi; \
common=$$(git rev-parse --path-format=absolute --git-common-dir); \
[ "$$(git -C $(1) rev-parse --path-format=absolute --git-common-dir 2>/dev/null)" = "$$common" ] \
  && [ "$$(cd $(1) && git rev-parse --show-toplevel)" = "$$(cd $(1) && pwd -P)" ] \
  || { echo "FAIL worktree: $(1) is not a worktree of this repository; remove it"; exit 1; }; \
head=$$(git -C $(1) rev-parse HEAD); \
[ "$$head" = "$$commit" ] \
  || { echo "FAIL worktree: $(1) is at $$head, not $(2) ($$commit); remove it with git worktree remove"; exit 1; }; \
[ -z "$$(git -C $(1) status --porcelain)" ] \
  || { echo "FAIL worktree: $(1) has changes against $(2)"; git -C $(1) status --short | head -20; exit 1; }; \
[ ! -L $(1)/build ] || { echo "FAIL worktree: $(1)/build is a link, not a folder"; exit 1; }; \
mkdir -p $(1)/build
endef
base_worktree = $(call worktree_setup,$(BASE_TREE),$(BASE_COMMIT))

# The release build is run with none of this make's flags or command-line
# variables, any of which could change what it builds, and as a plain make
# so that make -n does not start it. A lock keeps two levels from building
# in the worktree at once. The worktree is used only when a copy differs from
# base.sha256, which holds all five sums, or from the record.
.PHONY: $(BASE_LEVELS:%=base-%) $(BASE_LEVELS:%=check-base-%)

$(BASE_LEVELS:%=base-%): base-%:
	@[ -n "$(BASE_COMMIT)" ] && [ -n "$(BASE_RECORD)" ] \
	  || { echo "FAIL base $*: give BASE_COMMIT and BASE_RECORD, the base release's commit and record"; exit 1; }
	@mkdir -p $(BASE_DIR)/$*
	@if ! (cd $(BASE_DIR)/$* && sha256sum --status --strict -c base.sha256 2> /dev/null) \
	    || ! $(base_check) --level $* --dir $(BASE_DIR)/$* > /dev/null; then \
	  rm -f $(BASE_DIR)/$*/base.sha256; \
	  ( flock 9 || exit 1; $(base_worktree); \
	    env -u MAKEFLAGS -u MFLAGS make -C $(BASE_TREE) -j $(BASE_JOBS) THREADS=$(THREADS) gds-$* ) \
	    9> $(BASE_DIR)/worktree.lock || exit 1; \
	  for file in $(BASE_FILES); do \
	    [ -f $(BASE_TREE)/build/$*/$$file ] || { echo "FAIL base $*: the release build wrote no $$file"; exit 1; }; \
	    cp $(BASE_TREE)/build/$*/$$file $(BASE_DIR)/$*/ || exit 1; \
	  done; \
	else \
	  echo "base $*: the copies in $(BASE_DIR)/$* are those last built, no rebuild"; \
	fi
	@$(base_check) --level $* --dir $(BASE_DIR)/$*
	@cd $(BASE_DIR)/$* && { [ -f base.sha256 ] || sha256sum $(BASE_FILES) > base.sha256; }

$(BASE_LEVELS:%=check-base-%): check-base-%:
	@[ -n "$(BASE_RECORD)" ] || { echo "FAIL check-base-$*: give BASE_RECORD, the base release's record"; exit 1; }
	@$(base_check) --level $* --dir build/$*

# A release record with one wrong sum must fail, and the matching one pass,
# on a few made-up files.
BASE_CASE_DIR := build/base_cases/mll_flit

.PHONY: check-base-cases
check-base-cases:
	@mkdir -p $(BASE_CASE_DIR)
	@for file in final.def final.gds final.v; do echo "made-up $$file of the base check's test cases" > $(BASE_CASE_DIR)/$$file; done
	@if $(base_script) --record tests/cases/base_sums_wrong/record.rst --level mll_flit \
	    --dir $(BASE_CASE_DIR) > $(BASE_CASE_DIR)/sums_wrong.log 2>&1; then \
	  cat $(BASE_CASE_DIR)/sums_wrong.log; echo "FAIL check-base-cases: base_sums_wrong passed"; exit 1; \
	fi; \
	cat $(BASE_CASE_DIR)/sums_wrong.log; \
	grep -q '^FAIL mll_flit/final.gds:' $(BASE_CASE_DIR)/sums_wrong.log \
	  || { echo "FAIL check-base-cases: base_sums_wrong failed without naming final.gds"; exit 1; }
	@$(base_script) --record tests/cases/base_good/record.rst --level mll_flit --dir $(BASE_CASE_DIR) \
	  || { echo "FAIL check-base-cases: base_good failed"; exit 1; }
	@$(base_script) --record tests/cases/base_good_note/record.rst --level mll_flit --dir $(BASE_CASE_DIR) \
	  || { echo "FAIL check-base-cases: base_good_note failed"; exit 1; }
	@echo "PASS check-base-cases: base_sums_wrong failed, base_good and base_good_note passed"
