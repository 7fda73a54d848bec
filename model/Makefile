# =============================================================================
# Makefile : protocol models, generated and checked with rumur
# =============================================================================

RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 4
BUILD   ?= $(abspath $(CURDIR)/../build/model)

MODELS  := dma ring tap

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS      := -std=gnu11 -O2 -mcx16

.PHONY: all $(MODELS)

all: $(MODELS)

# Every model must end with "No error found" within five minutes.
$(MODELS): %: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || true
	@grep -E "states, |No error found|error\(s\) found" $(BUILD)/$*.log
	@grep -q "No error found" $(BUILD)/$*.log

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@
