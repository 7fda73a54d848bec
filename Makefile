# =============================================================================
# Makefile : build, test and sign-off targets of vpe_tile
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/vpe_tile.toml
SIGNOFF_J  ?= 8

.PHONY: all bench ci ci-bench ci-checks model reset-xcheck reset-xcheck-selftest scan-shift scan-shift-selftest clean

all: place

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/ci_bench

# scan shift through every chain of the placed database, and its failure on
# a copy with one scan input tied low (outside CI, about ten minutes each)
scan-shift:
	scripts/scan_shift.sh build/pnr/3_place.odb build/checks/scan

scan-shift-selftest:
	! BREAK_FLOP=100 scripts/scan_shift.sh build/pnr/3_place.odb build/checks/scan_broken

# protocol models, outside CI
model:
	$(MAKE) -C model

# four-state reset check of the RTL in Icarus, and its failure on a copy
# whose barrier_arrive keeps no reset
reset-xcheck:
	scripts/reset_xcheck.sh

reset-xcheck-selftest:
	rm -rf build/checks/xbad && mkdir -p build/checks/xbad
	cp -r rtl build/checks/xbad/rtl
	patch -s -p1 -d build/checks/xbad < tests/cases/xcheck_lost_barrier_reset.patch
	! scripts/reset_xcheck.sh build/checks/xbad build/checks/xbad/work

# continuous integration: the bench with mutants beside the flow through
# global placement, then the early sign-off of the placed database
ci:
	bash .ci/run

ci-checks:
	@mkdir -p build/ci && rm -f build/ci/bench.rc
	@( $(MAKE) --no-print-directory ci-bench > build/ci/bench.log 2>&1; echo $$? > build/ci/bench.rc ) &
	$(MAKE) --no-print-directory flow_ci
	signoff run $(CONFIG) --early build/pnr/3_gpl.odb -j 4 --out build/signoff/early
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-selftest
	@while [ ! -f build/ci/bench.rc ]; do sleep 5; done
	@tail -n 40 build/ci/bench.log
	@test "$$(cat build/ci/bench.rc)" = 0

clean:
	rm -rf build/*

-include flow/flow.mk
