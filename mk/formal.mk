# proofs on the RTL

FORMAL_DIR ?= build/formal
SBY ?= sby
PROVE_DEPTHS := 64 128
PROVE_TIMEOUT := 600
FAIL_TIMEOUT := 3600

.PHONY: prove prove-replay-offset prove-fails

prove: prove-replay-offset

# PROVE_TASK=wrong_bit asks for the offset bit at the depth, which must fail
PROVE_TASK ?= prove
prove-replay-offset: $(addprefix prove-replay-offset-,$(PROVE_DEPTHS))

prove-replay-offset-%:
	@mkdir -p $(FORMAL_DIR)
	@cd tests/formal && timeout $(PROVE_TIMEOUT) $(SBY) -f -d $(abspath $(FORMAL_DIR))/replay_offset_$(PROVE_TASK)_$* replay_offset.sby $(PROVE_TASK)_$* \
	  > $(abspath $(FORMAL_DIR))/replay_offset_$(PROVE_TASK)_$*.log 2>&1 \
	  && echo "PASS prove-replay-offset ($(PROVE_TASK) at depth $*)" \
	  || { grep -E 'failed assertion|DONE' $(abspath $(FORMAL_DIR))/replay_offset_$(PROVE_TASK)_$*.log; \
	       echo "FAIL prove-replay-offset ($(PROVE_TASK) at depth $*), log in $(FORMAL_DIR)/replay_offset_$(PROVE_TASK)_$*.log"; exit 1; }

# Each of these runs must end in a reached counterexample of the named
# assertion. An induction step that fails alone, an error or a time-out is no
# counterexample, so the target fails on it.
formal_empty :=
formal_space := $(formal_empty) $(formal_empty)

FAIL_TASKS := wrong_bit_64 wrong_bit_128 window_129
FAIL_LABELS_wrong_bit_64 := offset_top_bit
FAIL_LABELS_wrong_bit_128 := offset_top_bit
FAIL_LABELS_window_129 := duplicate_told loss_told stale_ack_refused

prove-fails: $(addprefix prove-fail-,$(FAIL_TASKS))

prove-fail-%:
	@mkdir -p $(FORMAL_DIR)
	@log=$(abspath $(FORMAL_DIR))/replay_offset_$*.log; \
	cd tests/formal && timeout $(FAIL_TIMEOUT) $(SBY) -f -d $(abspath $(FORMAL_DIR))/replay_offset_$* replay_offset.sby $* > $$log 2>&1; \
	status=$$?; \
	grep -E 'failed assertion|Assert failed|DONE' $$log; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $$log \
	   && grep -qE 'failed assertion mll_flit_tx\.\\props\.($(subst $(formal_space),|,$(strip $(FAIL_LABELS_$*)))) ' $$log; then \
	  echo "PASS prove-fail-$* (counterexample as expected)"; \
	else \
	  echo "FAIL prove-fail-$* (exit $$status, no counterexample of $(FAIL_LABELS_$*)), log in $(FORMAL_DIR)/replay_offset_$*.log"; exit 1; \
	fi
