# protocol models, run outside CI
MODEL_THREADS ?= 4
MODEL_DIR ?= build/model
MODEL_NAMES := link_messages tx_pipeline
MODEL_DEPTHS := 64 128
MODEL_TIMEOUT := 300
BROKEN ?= 0

# a run NAME-DEPTH checks a model at that replay depth, NAME-DEPTH-broken the
# same with its broken rule, and link_messages-129-window one past the bound
MODEL_RUNS := $(foreach m,$(MODEL_NAMES),$(foreach d,$(MODEL_DEPTHS),$(m)-$(d)))
BROKEN_RUNS := $(addsuffix -broken,$(MODEL_RUNS))
WINDOW_RUNS := link_messages-129-window
WINDOW_MESSAGE := duplicate and flit after a loss told apart wrongly

run_field = $(word $(2),$(subst -, ,$(1)))

.PHONY: model model-broken model-window model-tools

ifeq ($(BROKEN),1)
model: model-broken
else
model: $(patsubst %,$(MODEL_DIR)/%.log,$(MODEL_RUNS))
endif

model-broken: $(patsubst %,$(MODEL_DIR)/%.log,$(BROKEN_RUNS))

model-window: $(patsubst %,$(MODEL_DIR)/%.log,$(WINDOW_RUNS))

.PRECIOUS: $(MODEL_DIR)/link_messages-%.m $(MODEL_DIR)/tx_pipeline-%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

# the stem of a source is DEPTH or DEPTH-KIND
model_depth = $(call run_field,$*,1)
model_broken = $(if $(filter broken,$(call run_field,$*,2)),true,false)
model_source = sed -e 's/^  REPLAY_DEPTH: 64;/  REPLAY_DEPTH: $(model_depth);/' \
	  -e 's/^  BROKEN_RULE: false;/  BROKEN_RULE: $(model_broken);/' $< > $@ \
	&& grep -q '^  REPLAY_DEPTH: $(model_depth);' $@ \
	&& grep -q '^  BROKEN_RULE: $(model_broken);' $@

$(MODEL_DIR)/link_messages-%.m: model/link_messages.m | model-tools
	$(model_source)

$(MODEL_DIR)/tx_pipeline-%.m: model/tx_pipeline.m | model-tools
	$(model_source)

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# The checker exits 0 only when the whole state space is explored without an
# error, so a time-out or a crash fails the target. A broken run must end in
# a reported error, and the window run in the window error itself.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; status=$$?; \
	echo "exit status: $$status" >> $@.tmp; \
	echo "wall seconds: $$(( $$(date +%s) - start ))" >> $@.tmp; \
	grep -E 'states, .* rules fired|error\(s\) found|No error found|failed|liveness|deadlock|exit status|wall seconds' $@.tmp | grep -v 'constraints proved' | tail -6; \
	case "$(call run_field,$*,3)" in \
	  "") if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	        echo "model: $* FAILED (exit $$status), see $@.tmp" >&2; exit 1; fi ;; \
	  broken) if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $@.tmp; then \
	        echo "model: $* broken rule NOT detected (exit $$status), see $@.tmp" >&2; exit 1; fi ;; \
	  window) if [ $$status -ne 1 ] || ! grep -q '$(WINDOW_MESSAGE)' $@.tmp; then \
	        echo "model: $* window break NOT detected (exit $$status), see $@.tmp" >&2; exit 1; fi ;; \
	  *) echo "model: unknown run $*" >&2; exit 1 ;; \
	esac; \
	mv $@.tmp $@
