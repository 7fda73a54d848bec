# =============================================================================
# grade.mk : build, sign-off and views of the 1.0 GHz grade
# =============================================================================

GRADE_DIR    := build/1ghz
GRADE_CONFIG := signoff/vpe_tile_1ghz.toml

# The flow's rules build the grade in its own folder, with its own synthesis
# settings and sources, and with the grade's constraints.
GRADE_SOURCES := $(filter-out rtl/vpe_bank_select.sv $(addprefix rtl/,$(notdir $(wildcard grade_1ghz/rtl/*.sv))), \
                   $(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard grade_1ghz/rtl/*.sv)) rtl/vpe_bank_select.sv eco/bank_select_xor.patch \
                 flow/config.mk grade_1ghz/config.mk

GRADE_MAKE = $(MAKE) --no-print-directory \
               SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_DIR)/pnr VIEW_DIR=$(GRADE_DIR)/views \
               FLOW_CONFIG=grade_1ghz/config.mk FLOW_SETTINGS=grade_1ghz/settings.tcl FLOW_ECO_SETTINGS=grade_1ghz/eco_settings.tcl VPE_GRADE=1ghz \
               GDS_FLAVOURS="L R SL" \
               SYNTH_SOURCES="$(GRADE_SOURCES)" SYNTH_PREREQUISITES=$(GRADE_DIR)/rtl/vpe_bank_select.sv

.PHONY: grade grade-synth grade-place grade-views

grade:       ; $(GRADE_MAKE) $(GRADE_DIR)/pnr/6_final.gds
grade-synth: ; $(GRADE_MAKE) synth
grade-place: ; $(GRADE_MAKE) place place_report
grade-views: ; $(GRADE_MAKE) views

# Any other flow target of the grade, such as grade-cts or grade-global_route.
grade-%: ; $(GRADE_MAKE) $*

# =============================================================================
# Bank select of the late change
# =============================================================================

# Made from the released module and the late change's patch, as make eco
# makes its copy. The patch is written to standard output, since patch
# refuses an output path through the build folder's link.
$(GRADE_DIR)/rtl/vpe_bank_select.sv: rtl/vpe_bank_select.sv eco/bank_select_xor.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/vpe_bank_select.sv < eco/bank_select_xor.patch > $@.new
	mv -f $@.new $@

# =============================================================================
# Design file
# =============================================================================

# The committed grade_1ghz/design.json is generated from design.json (JSON has
# no comments to say so): every bench run of the tile, the grade's period and
# settings, and the grade's files in place of those they replace.
GRADE_DESIGN_ARGS = --period 1.0 --config grade_1ghz/config.mk \
                    --replace rtl/vpe_bank_select.sv=$(GRADE_DIR)/rtl/vpe_bank_select.sv \
                    $(foreach file,$(notdir $(wildcard grade_1ghz/rtl/*.sv)),--replace rtl/$(file)=grade_1ghz/rtl/$(file))

.PHONY: grade-design grade-design-write

grade-design: $(GRADE_DIR)/rtl/vpe_bank_select.sv
	python3 eco/write_design.py $(GRADE_DESIGN_ARGS) --output grade_1ghz/design.json --check

grade-design-write:
	python3 eco/write_design.py $(GRADE_DESIGN_ARGS) --output grade_1ghz/design.json

# =============================================================================
# Continuous integration
# =============================================================================

# The grade's design file and bench, then the early sign-off of its
# synthesized netlist, which holds its constraints to the grade's limits.
.PHONY: grade-ci

grade-ci: grade-design
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff/grade_ci_bench
	$(GRADE_MAKE) synth
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/synth/vpe_tile.v -j 4 --out build/signoff/grade_early

# =============================================================================
# Own checks of the grade's final database
# =============================================================================

# The tile's own checks and self-tests, each on the grade's files, and the
# reset check of a tree that holds the grade's RTL.
GRADE_TREE   := $(GRADE_DIR)/tree
GRADE_CHECKS  = $(GRADE_MAKE) FINAL_ODB=$(GRADE_DIR)/pnr/6_final.odb PDN_ODB=$(GRADE_DIR)/pnr/2_pdn.odb \
                  CHECK_DIR=$(GRADE_DIR)/checks BUMPS_TOML=signoff/vpe_tile_1ghz.bumps.toml \
                  BUMP_OFFSET="$(GRADE_BUMP_OFFSET)" \
                  VIEW_CHECK_DIR=$(GRADE_DIR)/view_check VIEW_PERIOD=1000.0

.PHONY: grade-tree grade-own-checks grade-reset-xcheck grade-bumps grade-signoff

grade-tree: $(GRADE_DIR)/rtl/vpe_bank_select.sv
	rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE)/rtl
	cp rtl/*.sv $(GRADE_TREE)/rtl/
	cp $(GRADE_DIR)/rtl/vpe_bank_select.sv $(wildcard grade_1ghz/rtl/*.sv) $(GRADE_TREE)/rtl/

grade-reset-xcheck: grade-tree
	scripts/reset_xcheck.sh $(GRADE_TREE) $(GRADE_DIR)/checks/xcheck

grade-own-checks:
	$(GRADE_CHECKS) -k check-final check-final-selftest count-cells count-cells-selftest \
	  clock-report clock-report-selftest scan-shift scan-shift-selftest check-bumps check-bumps-selftest \
	  view-check view-check-selftest grade-reset-xcheck

# The grade's bump file is generated like the tile's, at the offset that gave
# the worst drop on the grade's final database: no offset, where both rails
# dropped most of the six (runs/grade_1ghz.rst, section 4).
GRADE_BUMP_OFFSET := 0 0

grade-bumps:
	$(GRADE_CHECKS) bumps

# Every check of the command on the grade, then its own checks.
grade-signoff: grade
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_J) --out build/signoff/grade_full; \
	  status=$$?; $(MAKE) --no-print-directory -k grade-own-checks && exit $$status

# =============================================================================
# IR drop at the bump array offsets
# =============================================================================

# The drop of the grade's final database at the six array offsets that the
# tile was judged at (runs/grid_offsets.rst), each with a bump file of its
# own and an output folder of its own (make -j 3 grade-ir-offsets runs three
# at a time).
GRADE_OFFSETS := 0_0 0.25_0.25 0.5_0.5 0.75_0.75 0.5_0 0_0.5

.PHONY: grade-ir-offsets

grade-ir-offsets: $(foreach offset,$(GRADE_OFFSETS),build/signoff/grade_ir_$(subst .,p,$(offset))/report.json)

build/signoff/grade_ir_%/report.json: $(GRADE_DIR)/pnr/6_final.odb
	@mkdir -p $(GRADE_DIR)/offsets
	CHECK_ODB=$(GRADE_DIR)/pnr/2_pdn.odb BUMP_OFFSET="$(subst _, ,$(subst p,.,$*))" \
	  BUMPS_TOML=$(GRADE_DIR)/offsets/bumps_$*.toml $(OPENROAD) scripts/bump_sources.tcl
	signoff run $(GRADE_CONFIG) --only ir -D bumps=$(GRADE_DIR)/offsets/bumps_$*.toml -j 2 \
	  --out build/signoff/grade_ir_$* > $(GRADE_DIR)/offsets/ir_$*.log 2>&1; tail -4 $(GRADE_DIR)/offsets/ir_$*.log
