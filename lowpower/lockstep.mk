# =============================================================================
# lockstep.mk : four-state lockstep of the low-power tile and late change
# =============================================================================

LOCKSTEP_DIR       := $(LP_DIR)/lockstep
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference
LOCKSTEP_FAULTY    := $(LOCKSTEP_DIR)/faulty
LOCKSTEP_FAULT     := tests/cases/lockstep_bad_enable.patch
LOCKSTEP_JOBS      ?= 6

# The late change's tree takes every patch of the tile but its own.
LOCKSTEP_REFERENCE_PATCHES := $(filter-out lowpower/%,$(LP_PATCHES))

LOCKSTEP = python3 scripts/lockstep.py --jobs $(LOCKSTEP_JOBS) --reference $(LOCKSTEP_REFERENCE)/rtl

.PHONY: lp-lockstep lp-lockstep-selftest

# =============================================================================
# Late change's tree
# =============================================================================

$(eval $(call stamp,reference,$(sort $(wildcard rtl/*.sv)) $(LOCKSTEP_REFERENCE_PATCHES),$(LOCKSTEP_DIR)/stamps))
$(LOCKSTEP_REFERENCE)/.patched: $(LOCKSTEP_DIR)/stamps/reference.md5
	rm -rf $(LOCKSTEP_REFERENCE) && mkdir -p $(LOCKSTEP_REFERENCE)
	cp -r rtl $(LOCKSTEP_REFERENCE)/
	for file in $(LOCKSTEP_REFERENCE_PATCHES); do patch -s -p1 -d $(LOCKSTEP_REFERENCE) < $$file || exit 1; done
	touch $@

# =============================================================================
# Lockstep and its failure on a faulty gate
# =============================================================================

# Every bench run on both trees: the tile's inputs recorded in Verilator,
# replayed in Icarus on both, every output compared in every cycle.
lp-lockstep: $(LP_TREE)/.patched $(LOCKSTEP_REFERENCE)/.patched
	$(LOCKSTEP) --low-power $(LP_TREE)/rtl --work $(LOCKSTEP_DIR)/tile

# The faulty tree must fail on an output, not on a build or a tool.
lp-lockstep-selftest: $(LP_TREE)/.patched $(LOCKSTEP_REFERENCE)/.patched
	rm -rf $(LOCKSTEP_FAULTY) && mkdir -p $(LOCKSTEP_FAULTY)
	cp -r $(LP_TREE)/rtl $(LOCKSTEP_FAULTY)/
	patch -s -p1 -d $(LOCKSTEP_FAULTY) < $(LOCKSTEP_FAULT)
	$(LOCKSTEP) --low-power $(LOCKSTEP_FAULTY)/rtl --work $(LOCKSTEP_DIR)/faulty_work \
	  > $(LOCKSTEP_DIR)/selftest.log; status=$$?; cat $(LOCKSTEP_DIR)/selftest.log; test $$status -ne 0
	grep -q ' differs at cycle ' $(LOCKSTEP_DIR)/selftest.log
