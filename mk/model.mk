# protocol models, run outside CI
MODEL_THREADS ?= 4

MODEL_DIR := build/model
MODEL_NAMES := link_messages tx_pipeline
MODEL_TIMEOUT := 300
BROKEN ?= 0

ifeq ($(BROKEN),1)
MODEL_SUFFIX := _broken
else
MODEL_SUFFIX :=
endif

.PHONY: model model-broken

model: $(foreach m,$(MODEL_NAMES),$(MODEL_DIR)/$(m)$(MODEL_SUFFIX).log)

model-broken:
	$(MAKE) model BROKEN=1

$(MODEL_DIR)/%$(MODEL_SUFFIX).m: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed 's/^  BROKEN_RULE: false;/  BROKEN_RULE: $(if $(MODEL_SUFFIX),true,false);/' $< > $@
	grep -q '^  BROKEN_RULE: $(if $(MODEL_SUFFIX),true,false);' $@

$(MODEL_DIR)/%$(MODEL_SUFFIX).c: $(MODEL_DIR)/%$(MODEL_SUFFIX).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%$(MODEL_SUFFIX).bin: $(MODEL_DIR)/%$(MODEL_SUFFIX).c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the checker exits 0 only when the whole state space is explored without an
# error, so a time-out or a crash fails the target; a broken run must fail
$(MODEL_DIR)/%$(MODEL_SUFFIX).log: $(MODEL_DIR)/%$(MODEL_SUFFIX).bin
	@echo "model: checking $* $(if $(MODEL_SUFFIX),with the broken rule,)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1; status=$$?; \
	echo "wall seconds: $$(( $$(date +%s) - start ))" >> $@.tmp; \
	grep -E 'states, .* rules fired|error\(s\) found|No error found|Assertion failed|Invariant .* failed|liveness|deadlock' $@.tmp | grep -v 'constraints proved' | tail -5; \
	if [ -z "$(MODEL_SUFFIX)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	    echo "model: $* FAILED (exit $$status), see $@.tmp" >&2; exit 1; fi; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $@.tmp; then \
	    echo "model: $* broken rule NOT detected (exit $$status), see $@.tmp" >&2; exit 1; fi; \
	fi; \
	mv $@.tmp $@
