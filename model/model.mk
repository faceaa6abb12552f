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

# Long-run tracking cases of the control law, about two minutes on eight cores
TRACKING_DIR := build/tracking
TRACKING_CASES := model/tracking/cases.txt
TRACKING_LAW ?= B
TRACKING_SETTINGS ?=

.PHONY: tracking
tracking: $(TRACKING_DIR)/tracking
	rm -f $(TRACKING_DIR)/*.$(TRACKING_LAW).log
	grep -v '^#' $(TRACKING_CASES) | { while read name settings; do \
		[ -n "$$name" ] || continue; \
		$(TRACKING_DIR)/tracking law=$(TRACKING_LAW) $$settings $(TRACKING_SETTINGS) name=$$name > $(TRACKING_DIR)/$$name.$(TRACKING_LAW).log & \
	done; wait; }
	@cat $(TRACKING_DIR)/*.$(TRACKING_LAW).log
	@cases=$$(grep -vc '^#' $(TRACKING_CASES)); passed=$$(cat $(TRACKING_DIR)/*.$(TRACKING_LAW).log | grep -c '^TRACKING PASS'); \
	echo "tracking, law $(TRACKING_LAW): $$passed of $$cases cases pass"; [ "$$passed" -eq "$$cases" ]

$(TRACKING_DIR)/tracking: model/tracking/tracking.c
	mkdir -p $(TRACKING_DIR)
	cc -O2 -Wall -Wextra -o $@ $< -lm
