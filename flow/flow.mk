# =============================================================================
# flow.mk : synthesis, floorplan and placement targets
# =============================================================================

FLOW_THREADS ?= 8
SYNTH_DIR    := build/synth
PNR_DIR      := build/pnr
ORFS_RESULTS := $(SYNTH_DIR)/results/asap7/vpe_tile/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
         NUM_CORES=$(FLOW_THREADS)

OPENROAD_STAGE = FLOW_THREADS=$(FLOW_THREADS) PNR_DIR=$(PNR_DIR) SYNTH_DIR=$(SYNTH_DIR) \
                 openroad -no_init -no_splash -exit

FLOW_COMMON = flow/scripts/setup.tcl flow/sdc/vpe_tile.sdc

# Each stage writes its log beside its database and shows the tail on failure.
define run_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "openroad $(1) -> $(2)"
	@$(OPENROAD_STAGE) $(1) > $(PNR_DIR)/logs/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

.PHONY: synth floorplan pins pdn scan global_place place place_report \
        flow_ci check_floorplan count_cells clean_synth clean_pnr

# =============================================================================
# Synthesis
# =============================================================================

synth: $(SYNTH_DIR)/vpe_tile.v

$(SYNTH_DIR)/vpe_tile.v: $(wildcard rtl/*.sv) flow/config.mk flow/sdc/vpe_tile.sdc
	@mkdir -p $(SYNTH_DIR)
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SYNTH_DIR)/reports/asap7/vpe_tile/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt

clean_synth:
	rm -rf $(SYNTH_DIR)/*

# =============================================================================
# Floorplan, pins and power grid
# =============================================================================

floorplan: $(PNR_DIR)/2_floorplan.odb
pins:      $(PNR_DIR)/2_pins.odb
pdn:       $(PNR_DIR)/2_pdn.odb

$(PNR_DIR)/2_floorplan.odb: $(SYNTH_DIR)/vpe_tile.v flow/scripts/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/floorplan.tcl,$@)

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/2_floorplan.odb flow/scripts/pins.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/pins.tcl,$@)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pins.odb flow/scripts/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/pdn.tcl,$@)

# =============================================================================
# Scan and placement
# =============================================================================

scan:         $(PNR_DIR)/3_scan.odb
global_place: $(PNR_DIR)/3_gpl.odb
place:        $(PNR_DIR)/3_place.odb

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pdn.odb flow/scripts/scan.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/scan.tcl,$@)

$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_scan.odb flow/scripts/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/global_place.tcl,$@)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_gpl.odb flow/scripts/place.tcl $(FLOW_COMMON)
	$(call run_stage,flow/scripts/place.tcl,$@)

# The report stage runs with the GUI off screen, for its pictures.
place_report: $(PNR_DIR)/reports/timing_place.txt

$(PNR_DIR)/reports/timing_place.txt: $(PNR_DIR)/3_place.odb flow/scripts/report_place.tcl $(FLOW_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD_STAGE) -gui flow/scripts/report_place.tcl \
	  > $(PNR_DIR)/logs/report_place.log 2>&1 || { tail -40 $(PNR_DIR)/logs/report_place.log; exit 1; }

clean_pnr:
	rm -rf $(PNR_DIR)/*

# =============================================================================
# Checks
# =============================================================================

check_floorplan: $(PNR_DIR)/3_place.odb
	CHECK_ODB=$< $(OPENROAD_STAGE) scripts/check_floorplan.tcl

count_cells: $(PNR_DIR)/3_place.odb
	CHECK_ODB=$< $(OPENROAD_STAGE) scripts/count_cells.tcl

# From a clean checkout through global placement, then the design checks.
flow_ci: $(PNR_DIR)/3_gpl.odb
	$(call run_stage,flow/scripts/ci_checks.tcl,$(PNR_DIR)/ci_checks)
	@grep -E "^(ok|FAIL)" $(PNR_DIR)/logs/ci_checks.log
	CHECK_ODB=$< $(OPENROAD_STAGE) scripts/check_floorplan.tcl
