# =============================================================================
# lp.mk : build, checks, sign-off and views of the low-power tile
# =============================================================================

LP_DIR    := build/lp
LP_CONFIG := signoff/vpe_tile_lp.toml
LP_TREE   := $(LP_DIR)/tree

# The tile's own patch, applied to copies after the late change's bank select.
LP_PATCHES := eco/bank_select_xor.patch lowpower/power_gates.patch

# The files that the two patches change, which the design file and the
# synthesis settings take from the patched tree.
LP_CHANGED := $(sort $(shell sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $(LP_PATCHES)))

# The flow's rules build the tile in its own folder, with its own synthesis
# sources and the tile's settings, and with the low-power constraints (no
# bank-select margin; the row and data gates' enables held instead).
LP_SOURCES := $(sort $(wildcard rtl/*.sv)) $(LP_PATCHES) flow/config.mk lowpower/config.mk

LP_MAKE = $(MAKE) --no-print-directory \
            SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_DIR)/pnr VIEW_DIR=$(LP_DIR)/views \
            FLOW_CONFIG=lowpower/config.mk FLOW_SETTINGS=lowpower/settings.tcl VPE_GRADE=lp \
            CTS_SCRIPT=lowpower/cts.tcl PORTS_SCRIPT=lowpower/eco_ports.tcl PORTS_PRE=lowpower/hold_ss.tcl PORTS_LIST= \
            FLOW_ECO_SETTINGS=lowpower/eco_settings.tcl \
            SYNTH_SOURCES="$(LP_SOURCES)" SYNTH_PREREQUISITES=$(LP_TREE)/.patched

.PHONY: lp lp-synth lp-place lp-views lp-tree

lp:       ; $(LP_MAKE) $(LP_DIR)/pnr/6_final.gds
lp-synth: ; $(LP_MAKE) synth
lp-place: ; $(LP_MAKE) place place_report
lp-views: ; $(LP_MAKE) views

# =============================================================================
# Patched tree
# =============================================================================

# The whole RTL is copied and patched; the design file names only the
# changed files from it. Its stamp holds the checksums of the sources and
# patches, so a kept build folder is made again only when they change.
lp-tree: $(LP_TREE)/.patched

$(eval $(call stamp,tree,$(sort $(wildcard rtl/*.sv)) $(LP_PATCHES),$(LP_DIR)/stamps))
$(LP_TREE)/.patched: $(LP_DIR)/stamps/tree.md5
	rm -rf $(LP_TREE) && mkdir -p $(LP_TREE)
	cp -r rtl $(LP_TREE)/
	for file in $(LP_PATCHES); do patch -s -p1 -d $(LP_TREE) < $$file || exit 1; done
	touch $@

# =============================================================================
# Design file
# =============================================================================

# The committed lowpower/design.json is generated from design.json (JSON has
# no comments to say so): every bench run of the tile and the late change,
# the tile's period, and the patched files in place of those they replace.
LP_DESIGN_ARGS = --config lowpower/config.mk \
                 $(foreach file,$(LP_CHANGED),--replace rtl/$(file)=$(LP_TREE)/rtl/$(file))

.PHONY: lp-design lp-design-write

lp-design: $(LP_TREE)/.patched
	python3 eco/write_design.py $(LP_DESIGN_ARGS) --output lowpower/design.json --check

lp-design-write:
	python3 eco/write_design.py $(LP_DESIGN_ARGS) --output lowpower/design.json

# =============================================================================
# Continuous integration
# =============================================================================

# The design file, the bench and the lockstep with its faulty gate, then the
# early sign-off of the synthesized netlist against the tile's limits.
.PHONY: lp-ci

lp-ci: lp-design
	signoff run $(LP_CONFIG) --only lock,design,bench -j 4 --out build/signoff/lp_ci_bench
	$(MAKE) --no-print-directory lp-lockstep lp-lockstep-selftest
	$(LP_MAKE) synth
	signoff run $(LP_CONFIG) --early $(LP_DIR)/synth/vpe_tile.v -j 4 --out build/signoff/lp_early

# =============================================================================
# Own checks of the final database
# =============================================================================

# The tile's own checks and self-tests, each on the low-power files, the reset
# check of the patched tree, and the lockstep with its faulty gate.
LP_CHECKS = $(LP_MAKE) FINAL_ODB=$(LP_DIR)/pnr/6_final.odb PDN_ODB=$(LP_DIR)/pnr/2_pdn.odb \
              CHECK_DIR=$(LP_DIR)/checks VIEW_CHECK_DIR=$(LP_DIR)/view_check

.PHONY: lp-own-checks lp-reset-xcheck lp-signoff

lp-reset-xcheck: $(LP_TREE)/.patched
	scripts/reset_xcheck.sh $(LP_TREE) $(LP_DIR)/checks/xcheck

lp-own-checks:
	$(LP_CHECKS) -k check-final check-final-selftest count-cells count-cells-selftest \
	  clock-report clock-report-selftest scan-shift scan-shift-selftest check-bumps check-bumps-selftest \
	  view-check view-check-selftest lp-reset-xcheck lp-lockstep lp-lockstep-selftest

# Every check of the command on the tile, then its own checks.
lp-signoff: lp
	signoff run $(LP_CONFIG) -j $(SIGNOFF_J) --out build/signoff/lp_full; \
	  status=$$?; $(MAKE) --no-print-directory -k lp-own-checks && exit $$status

# =============================================================================
# IR drop at the bump array offsets
# =============================================================================

# The drop of the final database at the six array offsets of the tile
# (runs/grid_offsets.rst), on the workload's power and with 2.0 mW added to
# every macro, each run with a bump file and an output folder of its own
# (make -j 3 lp-ir-offsets runs three at a time).
LP_OFFSETS := 0_0 0.25_0.25 0.5_0.5 0.75_0.75 0.5_0 0_0.5

.PHONY: lp-ir-offsets

lp-ir-offsets: $(foreach offset,$(LP_OFFSETS),build/signoff/lp_ir_$(subst .,p,$(offset))/report.json \
                 build/signoff/lp_bound_ir_$(subst .,p,$(offset))/report.json)

$(LP_DIR)/offsets/bumps_%.toml: $(LP_DIR)/pnr/2_pdn.odb
	@mkdir -p $(@D)
	CHECK_ODB=$(LP_DIR)/pnr/2_pdn.odb BUMP_OFFSET="$(subst _, ,$(subst p,.,$*))" \
	  BUMPS_TOML=$@ $(OPENROAD) scripts/bump_sources.tcl

build/signoff/lp_ir_%/report.json: $(LP_DIR)/pnr/6_final.odb $(LP_DIR)/offsets/bumps_%.toml
	signoff run $(LP_CONFIG) --only ir -D bumps=$(LP_DIR)/offsets/bumps_$*.toml -j 2 \
	  --out build/signoff/lp_ir_$* > $(LP_DIR)/offsets/ir_$*.log 2>&1; tail -4 $(LP_DIR)/offsets/ir_$*.log

build/signoff/lp_bound_ir_%/report.json: $(LP_DIR)/pnr/6_final.odb $(LP_DIR)/offsets/bumps_%.toml
	signoff run signoff/vpe_tile_lp_bound.toml --only ir -D bumps=$(LP_DIR)/offsets/bumps_$*.toml -j 2 \
	  --out build/signoff/lp_bound_ir_$* > $(LP_DIR)/offsets/bound_ir_$*.log 2>&1; tail -4 $(LP_DIR)/offsets/bound_ir_$*.log

# Any other flow target of the tile, such as lp-cts or lp-global_route.
lp-%: ; $(LP_MAKE) $*
-include lowpower/lockstep.mk
