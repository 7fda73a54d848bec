# =============================================================================
# Makefile : build, test and sign-off targets of vpe_tile
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/vpe_tile.toml
SIGNOFF_J  ?= 8

.PHONY: all bench ci ci-bench ci-flow model signoff checks clean

all: place

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_J) --out build/signoff/ci_bench

# protocol models, outside CI
model:
	$(MAKE) -C model

# continuous integration
ci:
	bash .ci/run

clean:
	rm -rf build/*

-include flow/flow.mk
