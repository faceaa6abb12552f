# Murphi models of the jitter buffer rules and the event pipeline

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODELS := jbuf_sequence event_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%_verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run past the limit counts as a failure, like an error trace or a missed cover.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%_verifier
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { grep -h -A2 'error trace for\|not hit' $@.part; tail -4 $@.part; echo "$*: failed, trace in $@.part"; exit 1; }
	mv $@.part $@
	@echo "$*:"; sed -n '/^Status/,$$p' $@ | grep -v '^[=[:space:]]*$$'
