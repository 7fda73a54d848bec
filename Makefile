# =============================================================================
# Makefile : build, test and sign-off targets of vpe_tile
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/vpe_tile.toml
SIGNOFF_J  ?= 8

.PHONY: all bench ci ci-bench ci-checks model reset-xcheck reset-xcheck-selftest scan-shift \
        scan-shift-selftest count-cells count-cells-selftest clock-report clock-report-selftest \
        check-final check-final-selftest bumps check-bumps check-bumps-selftest view-check view-check-selftest own-checks signoff clean \
        ring-rate ring-rate-selftest

all: build/pnr/6_final.gds

-include flow/flow.mk

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/ci_bench

# =============================================================================
# Own checks of the final database
# =============================================================================

# The grade's checks (grade_1ghz/grade.mk) set these on make's command line.
FINAL_ODB  := build/pnr/6_final.odb
PDN_ODB    := build/pnr/2_pdn.odb
CHECK_DIR  := build/checks
BUMPS_TOML := signoff/vpe_tile.bumps.toml
OPENROAD   := openroad -no_init -no_splash -exit

# scan shift through every chain of the final netlist, and its failure on a
# copy with one scan input tied low (about ten minutes each)
scan-shift: $(FINAL_ODB)
	scripts/scan_shift.sh $(FINAL_ODB) $(CHECK_DIR)/scan

scan-shift-selftest: $(FINAL_ODB)
	! BREAK_FLOP=100 scripts/scan_shift.sh $(FINAL_ODB) $(CHECK_DIR)/scan_broken

# placed cell and macro counts against the plan, and the SLVT share
count-cells: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/count_cells.tcl

count-cells-selftest: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECK_DIR)/count_bad.odb $(OPENROAD) tests/cases/count_cells_bad.tcl
	! CHECK_ODB=$(CHECK_DIR)/count_bad.odb $(OPENROAD) scripts/count_cells.tcl

# clock insertion delay, skew and SRAM clock lead, and their failure on a
# copy whose bank 0 macros hang on a leaf of their registers' tree
clock-report: $(FINAL_ODB)
	rm -f $(basename $(FINAL_ODB)).clock.spef
	status=0; for corner in SS TT FF; do \
	  CHECK_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

clock-report-selftest: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clock_bad.clock.spef
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECK_DIR)/clock_bad.odb $(OPENROAD) tests/cases/clock_late_sram.tcl
	! CHECK_ODB=$(CHECK_DIR)/clock_bad.odb CLOCK_CORNER=FF $(OPENROAD) scripts/clock_report.tcl

# floorplan, scan and layer targets on the final database
check-final: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-final-selftest: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	BAD_SOURCE=$(FINAL_ODB) BAD_TARGET=$(CHECK_DIR)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad_edits.tcl
	! CHECK_ODB=$(CHECK_DIR)/floorplan_bad.odb CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The bump feed points are generated from the power grid at the array offset
# that gave the worst drop on the database of record, half a pitch in x
# (runs/grid_offsets.rst), and committed. The check
# holds the committed file to the array and to the nets' straps.
BUMP_OFFSET ?= 0.5 0

bumps: $(PDN_ODB)
	CHECK_ODB=$(PDN_ODB) BUMP_OFFSET="$(BUMP_OFFSET)" BUMPS_TOML=$(BUMPS_TOML) \
	  $(OPENROAD) scripts/bump_sources.tcl

check-bumps: $(PDN_ODB)
	CHECK_ODB=$(PDN_ODB) BUMP_OFFSET="$(BUMP_OFFSET)" BUMP_CHECK=1 BUMPS_TOML=$(BUMPS_TOML) \
	  $(OPENROAD) scripts/bump_sources.tcl

check-bumps-selftest: $(PDN_ODB)
	@mkdir -p $(CHECK_DIR)
	sed -f tests/cases/bumps_bad.sed $(BUMPS_TOML) > $(CHECK_DIR)/bumps_bad.toml
	! CHECK_ODB=$(PDN_ODB) BUMP_OFFSET="$(BUMP_OFFSET)" BUMP_CHECK=1 BUMPS_TOML=$(CHECK_DIR)/bumps_bad.toml \
	  $(OPENROAD) scripts/bump_sources.tcl

own-checks: check-final check-final-selftest count-cells count-cells-selftest clock-report clock-report-selftest \
            scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest check-bumps check-bumps-selftest \
            view-check view-check-selftest

# The views read back as a higher level reads them: the tile's early and late
# timing models with registers at its ports against flat timing of the same
# paths, one corner a session. It fails where a view is more than 10 ps
# kinder than flat on any setup or hold path, and fails on the frame that
# write_timing_model alone gives (one set of late arcs without derates).
VIEW_LIBS       = $(foreach corner,ss tt ff,$(VIEW_DIR)/vpe_tile_$(corner)_late.lib $(VIEW_DIR)/vpe_tile_$(corner)_early.lib)
VIEW_CHECK_DIR := build/view_check
VIEW_PERIOD    := 1176.0
VIEW_CHECK      = VIEW_DIR=$(VIEW_DIR) VIEW_PERIOD=$(VIEW_PERIOD) sta -no_init -no_splash -exit -threads 4 scripts/view_check.tcl

view-check: $(VIEW_LIBS) scripts/view_check.tcl tests/cases/view_wrapper.v
	@mkdir -p $(VIEW_CHECK_DIR); status=0; for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/view_check_$$corner.log 2>&1 || status=1; \
	  sed -n '/slack in ps/,$$p' $(VIEW_CHECK_DIR)/view_check_$$corner.log | grep -v '^FAIL'; \
	  grep -c '^FAIL' $(VIEW_CHECK_DIR)/view_check_$$corner.log | sed 's/^/findings: /'; done; exit $$status

view-check-selftest: $(VIEW_LIBS) scripts/view_check.tcl tests/cases/view_wrapper.v
	@mkdir -p $(VIEW_CHECK_DIR)/selftest
	! VIEW_CORNER=SS VIEW_LATE=$(VIEW_DIR)/work/vpe_tile_ss_base.lib VIEW_EARLY=$(VIEW_DIR)/work/vpe_tile_ss_base.lib \
	  VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/selftest $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/selftest/view_check_SS.log 2>&1
	grep 'view_check SS: FAIL' $(VIEW_CHECK_DIR)/selftest/view_check_SS.log

# =============================================================================
# Sign-off
# =============================================================================

# From a clean checkout to GDS, then every check of the command and the own
# checks. Outside CI: it takes hours.
signoff: build/pnr/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_J) --out build/signoff/full; \
	  status=$$?; $(MAKE) --no-print-directory -k own-checks && exit $$status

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

# eight tiles on each ring: the receive rate of seven senders to one at
# every position and case R4, and their failure with the tap of release 1.2
# and with the tap from before the ring repair
ring-rate:
	scripts/ring_rate.sh

ring-rate-selftest:
	@for tap in release_1_2 before_repair; do \
	  rm -rf build/checks/ring_$$tap && mkdir -p build/checks/ring_$$tap && \
	  cp -r rtl build/checks/ring_$$tap/rtl && \
	  patch -s -p1 -d build/checks/ring_$$tap < tests/cases/ring_tap_$$tap.patch && \
	  if scripts/ring_rate.sh build/checks/ring_$$tap/rtl build/checks/ring_$$tap/run > build/checks/ring_$$tap/run.log 2>&1; \
	  then echo "ring-rate self-test: the tap $$tap passed"; exit 1; \
	  else grep -E "^RING8 FAIL [0-9]" build/checks/ring_$$tap/run.log || exit 1; fi; \
	done

# continuous integration: the bench with mutants beside the flow through
# global placement, then the early sign-off of the placed database, and the
# 1.0 GHz grade's and the low-power tile's checks alongside
ci:
	bash .ci/run

ci-checks:
	@mkdir -p build/ci && rm -f build/ci/bench.rc build/ci/grade.rc build/ci/lp.rc
	@( $(MAKE) --no-print-directory ci-bench > build/ci/bench.log 2>&1; echo $$? > build/ci/bench.rc ) &
	@( $(MAKE) --no-print-directory grade-ci > build/ci/grade.log 2>&1; echo $$? > build/ci/grade.rc ) &
	@( $(MAKE) --no-print-directory lp-ci > build/ci/lp.log 2>&1; echo $$? > build/ci/lp.rc ) &
	$(MAKE) --no-print-directory flow_ci
	signoff run $(CONFIG) --early build/pnr/3_gpl.odb -j 4 --out build/signoff/early
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-selftest ring-rate ring-rate-selftest
	@while [ ! -f build/ci/bench.rc ] || [ ! -f build/ci/grade.rc ] || [ ! -f build/ci/lp.rc ]; do sleep 5; done
	@tail -n 40 build/ci/bench.log
	@echo "1.0 GHz grade:"; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' build/ci/grade.log || tail -n 20 build/ci/grade.log
	@echo "low-power tile:"; grep -E '^(PASS|FAIL|ERROR|SIGNOFF|LOCKSTEP|lockstep)' build/ci/lp.log || tail -n 20 build/ci/lp.log
	@test "$$(cat build/ci/bench.rc)" = 0
	@test "$$(cat build/ci/grade.rc)" = 0
	@test "$$(cat build/ci/lp.rc)" = 0

clean:
	rm -rf build/*

-include eco/eco.mk
-include grade_1ghz/grade.mk
-include lowpower/lp.mk
