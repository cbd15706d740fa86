# proofs on the RTL

FORMAL_DIR := build/formal
SBY ?= sby

.PHONY: prove prove-replay-offset

prove: prove-replay-offset

# PROVE_TASK=wrong_bit asks for bit 6, which must fail
PROVE_TASK ?= prove
prove-replay-offset:
	@mkdir -p $(FORMAL_DIR)
	@cd tests/formal && timeout 600 $(SBY) -f -d $(CURDIR)/$(FORMAL_DIR)/replay_offset_$(PROVE_TASK) replay_offset.sby $(PROVE_TASK) \
	  > $(CURDIR)/$(FORMAL_DIR)/replay_offset_$(PROVE_TASK).log 2>&1 \
	  && echo "PASS prove-replay-offset ($(PROVE_TASK))" \
	  || { grep -E 'failed assertion|DONE' $(CURDIR)/$(FORMAL_DIR)/replay_offset_$(PROVE_TASK).log; \
	       echo "FAIL prove-replay-offset ($(PROVE_TASK)), log in $(FORMAL_DIR)/replay_offset_$(PROVE_TASK).log"; exit 1; }
