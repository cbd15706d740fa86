# base of a metal-only change, rebuilt from the release commit

BASE_COMMIT ?= 1b66b75
BASE_RECORD ?= runs/release-1.2.rst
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
define base_worktree
git worktree prune || exit 1; \
commit=$$(git rev-parse -q --verify '$(BASE_COMMIT)^{commit}') \
  || { echo "FAIL base: $(BASE_COMMIT) is not a commit of this repository"; exit 1; }; \
if [ ! -e $(BASE_TREE) ]; then \
  git worktree add --detach $(BASE_TREE) $$commit || exit 1; \
fi; \
common=$$(git rev-parse --path-format=absolute --git-common-dir); \
[ "$$(git -C $(BASE_TREE) rev-parse --path-format=absolute --git-common-dir 2>/dev/null)" = "$$common" ] \
  && [ "$$(cd $(BASE_TREE) && git rev-parse --show-toplevel)" = "$$(cd $(BASE_TREE) && pwd -P)" ] \
  || { echo "FAIL base: $(BASE_TREE) is not a worktree of this repository; remove it"; exit 1; }; \
head=$$(git -C $(BASE_TREE) rev-parse HEAD); \
[ "$$head" = "$$commit" ] \
  || { echo "FAIL base: $(BASE_TREE) is at $$head, not $(BASE_COMMIT) ($$commit); remove it with git worktree remove"; exit 1; }; \
[ -z "$$(git -C $(BASE_TREE) status --porcelain)" ] \
  || { echo "FAIL base: $(BASE_TREE) has changes against $(BASE_COMMIT)"; git -C $(BASE_TREE) status --short | head -20; exit 1; }; \
[ ! -L $(BASE_TREE)/build ] || { echo "FAIL base: $(BASE_TREE)/build is a link, not a folder"; exit 1; }; \
mkdir -p $(BASE_TREE)/build
endef

# The release build is run with none of this make's flags or command-line
# variables, any of which could change what it builds, and as a plain make
# so that make -n does not start it. A lock keeps two levels from building
# in the worktree at once. The worktree is used only when a copy differs from
# base.sha256, which holds all five sums, or from the record.
.PHONY: $(BASE_LEVELS:%=base-%) $(BASE_LEVELS:%=check-base-%)

$(BASE_LEVELS:%=base-%): base-%:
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
	@echo "PASS check-base-cases: base_sums_wrong failed, base_good passed"
