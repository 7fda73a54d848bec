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

.PHONY: all previous two-programs $(MODELS)

all: $(MODELS)

# Every model must end with "No error found" within five minutes.
$(MODELS): %: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || true
	@grep -E "states, |No error found|error\(s\) found" $(BUILD)/$*.log
	@grep -q "No error found" $(BUILD)/$*.log

# The reservation rule that interface 6.4 replaced, without the reset, must
# fail the progress check with the trace of counterexample R4.
previous: $(BUILD)/ring_previous
	timeout 300 $< > $(BUILD)/ring_previous.log 2>&1 || true
	@grep -E "states, |No error found|error\(s\) found|Assertion failed" $(BUILD)/ring_previous.log
	@grep -q "Assertion failed.*no progress" $(BUILD)/ring_previous.log

# Four taps with two programs whose receives wait behind their sends, each
# keeping the bound, so that each can reserve a word that the other refuses,
# and a word for each free tile. It runs outside the five-minute limit and
# takes more than 6 GB.
two-programs: $(BUILD)/ring_two
	timeout 10800 $< > $(BUILD)/ring_two.log 2>&1 || true
	@grep -E "states, |No error found|error\(s\) found" $(BUILD)/ring_two.log
	@grep -q "No error found" $(BUILD)/ring_two.log

$(BUILD)/ring_two.m: ring.m | $(BUILD)
	sed -e 's/^\(  N  *: \)3;/\14;/' -e 's/^\(  LAP  *: \)6;/\18;/' -e 's/^\(  PROGRAMS  *: \)2;/\110;/' \
	    -e 's/^\(  WORDS  *: \)2;/\11;/' \
	    -e 's/^\(  RESETS  *: \)1;/\10;/' -e 's/^\(  STALL_LIMIT  *: \)18;/\124;/' $< > $@

# One thread, so that the search and its trace are the same on every run.
$(BUILD)/ring_previous.c: $(BUILD)/ring_previous.m
	$(RUMUR) --threads 1 --deadlock-detection off --pack-state off --output $@ $<

$(BUILD)/ring_previous.m: ring.m | $(BUILD)
	sed -e 's/^\(  MEND  *: \)true;/\1false;/' -e 's/^\(  RESETS  *: \)1;/\10;/' $< > $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@
