# Murphi models of the ordering protocol, checked with rumur (Debian package rumur)

SHELL   := /bin/bash
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 4
LIMIT   ?= 300
BUILD   := ../../build/murphi

# Two variants come from the models by changing one constant: a release queue
# of two entries, where the reservation alone no longer keeps turns apart, and
# the turn grant without the end-of-turn grant of the order control.
MODELS := messages messages_release2 turn_pipeline turn_pipeline_spec

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS) --colour off
CHECK_FLAGS := -std=gnu11 -O2 -mcx16

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_release2.m: messages.m | $(BUILD)
	sed 's/^  RELEASE_DEPTH: 1;/  RELEASE_DEPTH: 2;/' $< > $@
	grep -q '^  RELEASE_DEPTH: 2;' $@

$(BUILD)/turn_pipeline_spec.m: turn_pipeline.m | $(BUILD)
	sed 's/^  END_GRANT: true;/  END_GRANT: false;/' $< > $@
	grep -q '^  END_GRANT: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.check: $(BUILD)/%.c
	$(CC) $(CHECK_FLAGS) -o $@ $< -lpthread

# A model fails on any error, cover or liveness miss, and when it runs past
# LIMIT seconds.
$(MODELS): %: $(BUILD)/%.check
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E 'cover .* (hit|not hit)|states, .* rules fired|No error found|error\(s\) found' $(BUILD)/$@.log | sed 's/^[[:space:]]*/   /'; \
	if [ $$status -eq 124 ]; then \
	    echo "   $@: FAIL, past $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	    grep -m 5 -A 2 -E 'error trace for the error|violated|not hit|deadlock' $(BUILD)/$@.log | sed 's/^/   /'; \
	    echo "   $@: FAIL after $$elapsed s, see $(BUILD)/$@.log"; exit 1; \
	else \
	    echo "   $@: pass in $$elapsed s"; \
	fi

clean:
	rm -rf $(BUILD)
