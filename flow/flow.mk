# =============================================================================
# flow.mk : synthesis, floorplan and placement targets
# =============================================================================

FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 14
SYNTH_DIR    := build/synth
PNR_DIR      := build/pnr
ORFS_RESULTS := $(SYNTH_DIR)/results/asap7/vpe_tile/base

# A speed grade builds with these rules in a folder of its own, with its own
# synthesis settings and sources, and names its grade to the constraints
# (grade_1ghz/grade.mk).
FLOW_CONFIG         ?= flow/config.mk
SYNTH_SOURCES       ?= $(sort $(wildcard rtl/*.sv)) flow/config.mk
SYNTH_PREREQUISITES ?=
VPE_GRADE           ?= 850mhz

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
         WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
         NUM_CORES=$(FLOW_THREADS)

OPENROAD_STAGE = FLOW_THREADS=$(FLOW_THREADS) PNR_DIR=$(PNR_DIR) SYNTH_DIR=$(SYNTH_DIR) VPE_GRADE=$(VPE_GRADE) \
                 FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_ECO_SETTINGS=$(FLOW_ECO_SETTINGS) openroad -no_init -no_splash -exit

FLOW_SETTINGS ?= flow/settings.tcl
# Settings read by the routed ECO alone, so that a change to them starts the
# build again at the ECO stage.
FLOW_ECO_SETTINGS ?=
FLOW_COMMON   = flow/scripts/setup.tcl flow/sdc/vpe_tile.sdc $(FLOW_SETTINGS)

# Each stage writes its log beside its database and shows the tail on failure.
define run_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "openroad $(1) -> $(2)"
	@$(OPENROAD_STAGE) $(1) > $(PNR_DIR)/logs/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

# An ECO session takes its databases from the environment.
define run_eco
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "openroad $(1) ($(3))"
	@$(3) $(OPENROAD_STAGE) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

# Detailed routing is the one stage that scales with threads. Its count is
# pinned as well, so that a run repeats exactly.
$(PNR_DIR)/5_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/5_eco.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/5_ports.odb: private FLOW_THREADS = $(ROUTE_THREADS)

# A stage runs again when the content of its scripts changes, not their
# dates, so a build folder kept from an earlier checkout stays valid. Each
# stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ. Two makes may check a stamp at once, so it is compared in place
# and never moved. A third argument names another folder for the stamp.
STAMP_DIR := $(PNR_DIR)/stamps

define stamp
$(or $(3),$(STAMP_DIR))/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) | cmp -s - $$@ || md5sum $(2) > $$@
endef

.PHONY: FORCE synth floorplan pins pdn scan global_place place place_report \
        cts global_route detail_route route_eco final gds final_report views flow_ci check_floorplan \
        count_cells clean_synth clean_pnr

# =============================================================================
# Synthesis
# =============================================================================

synth: $(SYNTH_DIR)/vpe_tile.v

$(eval $(call stamp,synth,$(SYNTH_SOURCES) flow/sdc/vpe_tile.sdc))

$(SYNTH_DIR)/vpe_tile.v: $(STAMP_DIR)/synth.md5 $(SYNTH_PREREQUISITES)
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

$(eval $(call stamp,floorplan,flow/scripts/floorplan.tcl $(FLOW_COMMON)))
$(PNR_DIR)/2_floorplan.odb: $(SYNTH_DIR)/vpe_tile.v $(STAMP_DIR)/floorplan.md5
	$(call run_stage,flow/scripts/floorplan.tcl,$@)

$(eval $(call stamp,pins,flow/scripts/pins.tcl $(FLOW_COMMON)))
$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/2_floorplan.odb $(STAMP_DIR)/pins.md5
	$(call run_stage,flow/scripts/pins.tcl,$@)

$(eval $(call stamp,pdn,flow/scripts/pdn.tcl $(FLOW_COMMON)))
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pins.odb $(STAMP_DIR)/pdn.md5
	$(call run_stage,flow/scripts/pdn.tcl,$@)

# =============================================================================
# Scan and placement
# =============================================================================

scan:         $(PNR_DIR)/3_scan.odb
global_place: $(PNR_DIR)/3_gpl.odb
place:        $(PNR_DIR)/3_place.odb

$(eval $(call stamp,scan,flow/scripts/scan.tcl $(FLOW_COMMON)))
$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pdn.odb $(STAMP_DIR)/scan.md5
	$(call run_stage,flow/scripts/scan.tcl,$@)

$(eval $(call stamp,global_place,flow/scripts/global_place.tcl $(FLOW_COMMON)))
$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_scan.odb $(STAMP_DIR)/global_place.md5
	$(call run_stage,flow/scripts/global_place.tcl,$@)

$(eval $(call stamp,place,flow/scripts/place.tcl $(FLOW_COMMON)))
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_gpl.odb $(STAMP_DIR)/place.md5
	$(call run_stage,flow/scripts/place.tcl,$@)

# =============================================================================
# Clock tree, routing and final views
# =============================================================================

cts:          $(PNR_DIR)/4_cts.odb
global_route: $(PNR_DIR)/5_grt.odb
detail_route: $(PNR_DIR)/5_route.odb
route_eco:    $(PNR_DIR)/5_eco.odb
final:        $(PNR_DIR)/6_final.odb
gds:          $(PNR_DIR)/6_final.gds

# A configuration may run its own tree stage (CTS_SCRIPT) that builds on the
# tile's; the tile's stamp lists the same files as before.
CTS_SCRIPT ?= flow/scripts/cts.tcl
$(eval $(call stamp,cts,$(sort $(CTS_SCRIPT) flow/scripts/cts.tcl) flow/scripts/scan_order.tcl $(FLOW_COMMON)))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(STAMP_DIR)/cts.md5
	$(call run_stage,$(CTS_SCRIPT),$@)

$(eval $(call stamp,global_route,flow/scripts/global_route.tcl $(FLOW_COMMON)))
$(PNR_DIR)/5_grt.odb: $(PNR_DIR)/4_cts.odb $(STAMP_DIR)/global_route.md5
	$(call run_stage,flow/scripts/global_route.tcl,$@)

$(eval $(call stamp,detail_route,flow/scripts/detail_route.tcl $(FLOW_COMMON)))
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_grt.odb $(STAMP_DIR)/detail_route.md5
	$(call run_stage,flow/scripts/detail_route.tcl,$@)

# The FF session extracts the routed database and lists hold endpoints and
# SRAM clock taps; the SS session makes the changes and routes them.
$(eval $(call stamp,eco,flow/scripts/eco.tcl flow/scripts/eco_fast.tcl flow/scripts/corner.tcl $(FLOW_COMMON) $(FLOW_ECO_SETTINGS)))
# Changes move the clock and their neighbours' loads a little, so a second
# round mends what the first one left.
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb $(STAMP_DIR)/eco.md5
	@rm -f $(PNR_DIR)/5_route.spef $(PNR_DIR)/5_eco1.spef
	$(call run_eco,flow/scripts/eco_fast.tcl,eco_fast_5_route,ECO_INPUT=5_route.odb)
	$(call run_eco,flow/scripts/eco.tcl,5_eco1,ECO_INPUT=5_route.odb ECO_OUTPUT=5_eco1.odb)
	$(call run_eco,flow/scripts/eco_fast.tcl,eco_fast_5_eco1,ECO_INPUT=5_eco1.odb)
	$(call run_eco,flow/scripts/eco.tcl,5_eco,ECO_INPUT=5_eco1.odb ECO_OUTPUT=5_eco.odb)

# Input ports that meet logic after the scan chains moved get their buffer.
# A configuration may run its own port stage (PORTS_SCRIPT) that builds on the
# tile's, and a session ahead of it (PORTS_PRE); the tile's stamp lists the
# same files as before.
# The tile's session ahead of it lists the hold and slew misses that the ECO
# left (flow/scripts/ports_list.tcl), and its port stage mends them.
PORTS_SCRIPT ?= flow/scripts/eco_ports.tcl
PORTS_PRE    ?= flow/scripts/ports_list.tcl
PORTS_LIST   ?= ports_list_5_eco.txt
$(eval $(call stamp,eco_ports,$(sort $(PORTS_SCRIPT) flow/scripts/eco_ports.tcl) $(PORTS_PRE) $(FLOW_COMMON)))
$(PNR_DIR)/5_ports.odb: $(PNR_DIR)/5_eco.odb $(STAMP_DIR)/eco_ports.md5
	$(if $(PORTS_PRE),@$(OPENROAD_STAGE) $(PORTS_PRE) > $(PNR_DIR)/logs/ports_pre.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/ports_pre.log; exit 1; })
	$(call run_eco,$(PORTS_SCRIPT),5_ports,PORTS_LIST=$(PORTS_LIST))

$(eval $(call stamp,finish,flow/scripts/finish.tcl $(FLOW_COMMON)))
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_ports.odb $(STAMP_DIR)/finish.md5
	$(call run_stage,flow/scripts/finish.tcl,$@)

# The layer file names its LEFs relative to the DEF's folder, so both stay in
# the build folder. The SRAM macro has no layout in the kit and streams as an
# empty cell.
# A speed grade that uses SLVT adds that flavour (GDS_FLAVOURS = L R SL).
GDS_FLAVOURS ?= L R
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS    := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(PNR_DIR)

# The final stage writes the DEF and the netlist beside its database.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(PNR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=vpe_tile \
	  -rd in_def=$(PNR_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

# Hand-off views: GDS, LEF, a late and an early Liberty model for each
# corner, netlist, SPEF and SDC. Each corner's models come from a session of
# their own.
VIEW_DIR := build/views

views: $(VIEW_DIR)/vpe_tile.gds $(foreach corner,ss tt ff,$(VIEW_DIR)/vpe_tile_$(corner)_late.lib $(VIEW_DIR)/vpe_tile_$(corner)_early.lib) \
       $(VIEW_DIR)/vpe_tile_func.sdc $(VIEW_DIR)/vpe_tile_shift.sdc

$(eval $(call stamp,views,flow/scripts/views.tcl flow/scripts/corner.tcl flow/scripts/via_rc.tcl))
$(eval $(call stamp,view_sdc,flow/scripts/view_sdc.tcl flow/sdc/vpe_tile.sdc))
$(VIEW_DIR)/vpe_tile_ss_late.lib: $(PNR_DIR)/6_final.odb $(STAMP_DIR)/views.md5
	@mkdir -p $(VIEW_DIR) $(PNR_DIR)/logs
	@rm -f $(VIEW_DIR)/vpe_tile_ss.spef $(VIEW_DIR)/vpe_tile_ss.lib
	VIEW_CORNER=SS VIEW_DIR=$(VIEW_DIR) $(OPENROAD_STAGE) flow/scripts/views.tcl > $(PNR_DIR)/logs/views_ss.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/views_ss.log; exit 1; }

$(VIEW_DIR)/vpe_tile_%_late.lib: $(PNR_DIR)/6_final.odb $(STAMP_DIR)/views.md5 $(VIEW_DIR)/vpe_tile_ss_late.lib
	@rm -f $(VIEW_DIR)/vpe_tile_$*.spef $(VIEW_DIR)/vpe_tile_$*.lib
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) $(OPENROAD_STAGE) flow/scripts/views.tcl \
	  > $(PNR_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/views_$*.log; exit 1; }

# The early library comes from the late one's session.
$(VIEW_DIR)/vpe_tile_%_early.lib: $(VIEW_DIR)/vpe_tile_%_late.lib
	@test -f $@

# The constraints of each mode, written from the SS session's SPEF.
$(VIEW_DIR)/vpe_tile_%.sdc: $(VIEW_DIR)/vpe_tile_ss_late.lib $(STAMP_DIR)/view_sdc.md5
	VIEW_MODE=$* VIEW_DIR=$(VIEW_DIR) $(OPENROAD_STAGE) flow/scripts/view_sdc.tcl \
	  > $(PNR_DIR)/logs/view_sdc_$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/view_sdc_$*.log; exit 1; }

$(VIEW_DIR)/vpe_tile.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The report stage runs with the GUI off screen, for its pictures.
place_report: $(PNR_DIR)/reports/timing_place.txt

$(eval $(call stamp,report_place,flow/scripts/report_place.tcl $(FLOW_COMMON)))
$(PNR_DIR)/reports/timing_place.txt: $(PNR_DIR)/3_place.odb $(STAMP_DIR)/report_place.md5
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD_STAGE) -gui flow/scripts/report_place.tcl \
	  > $(PNR_DIR)/logs/report_place.log 2>&1 || { tail -40 $(PNR_DIR)/logs/report_place.log; exit 1; }

final_report: $(PNR_DIR)/reports/timing_final.txt

$(eval $(call stamp,report_final,flow/scripts/report_final.tcl $(FLOW_COMMON)))
$(PNR_DIR)/reports/timing_final.txt: $(PNR_DIR)/6_final.odb $(STAMP_DIR)/report_final.md5
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD_STAGE) -gui flow/scripts/report_final.tcl \
	  > $(PNR_DIR)/logs/report_final.log 2>&1 || { tail -40 $(PNR_DIR)/logs/report_final.log; exit 1; }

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
