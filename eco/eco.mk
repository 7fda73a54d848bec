# =============================================================================
# eco.mk : late bank-select change on the routed database
# =============================================================================

# The start is a signed-off database with its synthesis netlist. ECO_SOURCE
# names a commit to take the tree from, or is empty for the checkout.
ECO_START        ?= build/pnr
ECO_FROZEN_SYNTH ?= build/synth/vpe_tile.v
ECO_SOURCE       ?=
ECO_DIR          ?= build/eco
ECO_RECORD       ?= runs/late_change_cells.txt
ECO_THREADS      := 12

ECO_TREE  := $(ECO_DIR)/tree
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR   := $(ECO_DIR)/pnr
ECO_LOGS  := $(ECO_PNR)/logs

ECO_PATCHES := eco/bank_select_xor.patch

.PHONY: eco eco_tree eco_synth eco_plan eco-views eco-view-check eco-ir-standin eco-checks

# The flow names its own routed-database repair stage route_eco. A trial on
# another start database sets ECO_START, ECO_FROZEN_SYNTH and ECO_DIR.
eco: $(ECO_PNR)/6_final.gds $(ECO_RECORD) $(ECO_DIR)/design.json

# =============================================================================
# Patched tree
# =============================================================================

eco_tree: $(ECO_TREE)/.patched

ifeq ($(ECO_SOURCE),)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) flow/config.mk flow/sdc/vpe_tile.sdc design.json
endif

$(ECO_TREE)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/flow
ifeq ($(ECO_SOURCE),)
	cp -r rtl tb design.json $(ECO_TREE)/
	cp -r flow/config.mk flow/sdc $(ECO_TREE)/flow/
else
	git archive $(ECO_SOURCE) rtl tb design.json flow/config.mk flow/sdc | tar -x -C $(ECO_TREE)
endif
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$file || exit 1; done
	touch $@

# The patched tree's design file keeps every bench run of its source. The
# committed copy, for build/eco/tree, must follow design.json.
$(ECO_DIR)/design.json: $(ECO_TREE)/.patched eco/write_design.py
	python3 eco/write_design.py --design $(ECO_TREE)/design.json --tree $(ECO_TREE) --output $@
ifeq ($(ECO_SOURCE),)
	python3 eco/write_design.py --tree build/eco/tree --output eco/design.json --check
endif

# =============================================================================
# Synthesis
# =============================================================================

# The copied config.mk takes its RTL from its own tree, and every other
# setting is the frozen synthesis's.
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/$(ECO_TREE)/flow/config.mk \
             WORK_HOME=$(CURDIR)/$(ECO_SYNTH) \
             NUM_CORES=$(ECO_THREADS)

eco_synth: $(ECO_SYNTH)/vpe_tile.v

$(ECO_SYNTH)/vpe_tile.v: $(ECO_TREE)/.patched
	@mkdir -p $(ECO_SYNTH)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(CURDIR)/$(ECO_SYNTH)/results/asap7/vpe_tile/base/1_2_yosys.v > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	cp $(ECO_SYNTH)/results/asap7/vpe_tile/base/1_2_yosys.v $@
	cp $(ECO_SYNTH)/reports/asap7/vpe_tile/base/synth_stat.txt $(ECO_SYNTH)/synth_stat.txt

# =============================================================================
# Patch plan
# =============================================================================

# The plan compares the frozen and patched netlists register by register,
# finds the source registers of each port's bank bits in the start layout,
# and proves the patched layout on random patterns before any edit. Only
# sign-off's equivalence proof settles it.
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_WORDS   = lsu=lsu_word dma=u_memory.dma_word

eco_plan: $(ECO_PNR)/patch_plan.tcl

$(ECO_PNR)/patch_plan.tcl: $(ECO_SYNTH)/vpe_tile.v $(ECO_FROZEN_SYNTH) $(ECO_START)/6_final.v eco/plan_patch.py
	@mkdir -p $(ECO_PNR)/reports
	python3 eco/plan_patch.py --liberty $(ECO_LIBERTY) --frozen $(ECO_FROZEN_SYNTH) \
	  --patched $(ECO_SYNTH)/vpe_tile.v --layout $(ECO_START)/6_final.v --word $(ECO_WORDS) \
	  --plan $@ --report $(ECO_PNR)/reports/patch_plan.txt > $(ECO_PNR)/plan.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/plan.log; exit 1; }

# =============================================================================
# Sessions on the routed database
# =============================================================================

# Every session times one corner from a SPEF of its own input, in the
# functional mode that sign-off times.
ECO_SESSION = FLOW_THREADS=$(ECO_THREADS) ECO_THREADS=$(ECO_THREADS) ECO_PNR=$(ECO_PNR) SIGNOFF_MODE=func \
              openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# A spare within this many microns of a gate's loads is wired in, and a new
# gate is placed among the loads otherwise.
ECO_SPARE_REACH ?= 30

define eco_session
	@mkdir -p $(ECO_LOGS)
	@echo "openroad $(1) -> $(2)"
	@$(3) $(ECO_SESSION) $(1) > $(ECO_LOGS)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/$(notdir $(basename $(2))).log; exit 1; }
endef

ECO_TCL := eco/common.tcl flow/scripts/corner.tcl flow/sdc/vpe_tile.sdc

$(ECO_PNR)/reports/timing_before.txt: $(ECO_START)/6_final.odb eco/timing.tcl $(ECO_TCL)
	@rm -f $(ECO_PNR)/6_start.spef
	$(call eco_session,eco/timing.tcl,$@,ECO_INPUT=$< ECO_SPEF=$(ECO_PNR)/6_start.spef \
	  ECO_CORNER=SS ECO_TIMING=$@)

$(ECO_PNR)/6_patch.odb: $(ECO_START)/6_final.odb $(ECO_PNR)/patch_plan.tcl eco/patch.tcl $(ECO_TCL)
	$(call eco_session,eco/patch.tcl,$@,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_PLAN=$(ECO_PNR)/patch_plan.tcl \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH))

# The patched layout's netlist must match the patched synthesis at every
# register, macro pin and port.
$(ECO_PNR)/reports/patch_check.txt: $(ECO_PNR)/6_patch.odb
	python3 eco/plan_patch.py --check --liberty $(ECO_LIBERTY) --frozen $(ECO_FROZEN_SYNTH) \
	  --patched $(ECO_SYNTH)/vpe_tile.v --layout $(ECO_PNR)/6_patch.v --report $@ \
	  > $(ECO_LOGS)/patch_check.log 2>&1 || { tail -20 $(ECO_LOGS)/patch_check.log; exit 1; }

# Extraction reorders the wires of every net and drops the router's patch
# shapes, so each SPEF comes from a session that writes no database.
$(ECO_PNR)/%.spef: $(ECO_PNR)/%.odb eco/extract.tcl eco/common.tcl
	@mkdir -p $(ECO_LOGS)
	@echo "openroad eco/extract.tcl -> $@"
	@ECO_INPUT=$< ECO_SPEF=$@ $(ECO_SESSION) eco/extract.tcl > $(ECO_LOGS)/extract_$*.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/extract_$*.log; rm -f $@; exit 1; }

# Slew comes first, since a buffer on a changed net moves its delays, and
# each later session times the routed result of the one before.
ECO_REPORTS := $(ECO_PNR)/reports

$(ECO_PNR)/6_slew.odb: $(ECO_PNR)/6_patch.odb $(ECO_PNR)/6_patch.spef $(ECO_REPORTS)/patch_check.txt \
                       eco/repair.tcl $(ECO_TCL)
	$(call eco_session,eco/repair.tcl,$@,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(ECO_PNR)/6_patch.spef \
	  ECO_STEP=slew ECO_CORNER=SS ECO_CHANGES=$(ECO_REPORTS)/6_patch.txt)

$(ECO_PNR)/6_setup.odb: $(ECO_PNR)/6_slew.odb $(ECO_PNR)/6_slew.spef eco/repair.tcl $(ECO_TCL)
	$(call eco_session,eco/repair.tcl,$@,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(ECO_PNR)/6_slew.spef \
	  ECO_STEP=setup ECO_CORNER=SS ECO_CHANGES="$(ECO_REPORTS)/6_patch.txt $(ECO_REPORTS)/6_slew.txt")

$(ECO_PNR)/6_hold.odb: $(ECO_PNR)/6_setup.odb $(ECO_PNR)/6_setup.spef eco/repair.tcl $(ECO_TCL)
	$(call eco_session,eco/repair.tcl,$@,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(ECO_PNR)/6_setup.spef \
	  ECO_STEP=hold ECO_CORNER=FF \
	  ECO_CHANGES="$(ECO_REPORTS)/6_patch.txt $(ECO_REPORTS)/6_slew.txt $(ECO_REPORTS)/6_setup.txt")

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_hold.odb eco/finish.tcl $(ECO_TCL)
	$(call eco_session,eco/finish.tcl,$@,ECO_INPUT=$<)

$(ECO_PNR)/reports/timing_after.txt: $(ECO_PNR)/6_final.odb eco/timing.tcl $(ECO_TCL)
	@rm -f $(ECO_PNR)/6_final.spef
	$(call eco_session,eco/timing.tcl,$@,ECO_INPUT=$< ECO_SPEF=$(ECO_PNR)/6_final.spef \
	  ECO_CORNER=SS ECO_TIMING=$@)

# =============================================================================
# GDS
# =============================================================================

# As the flow's GDS rule, with the layer file beside the DEF.
$(ECO_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_PNR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_PNR)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb $(ECO_PNR)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=vpe_tile \
	  -rd in_def=$(ECO_PNR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_PNR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_gds.log; rm -f $@; exit 1; }

# =============================================================================
# Record
# =============================================================================

$(ECO_RECORD): $(ECO_PNR)/6_final.odb $(ECO_PNR)/reports/timing_before.txt $(ECO_PNR)/reports/timing_after.txt \
               eco/write_record.py
	python3 eco/write_record.py --start $(ECO_START)/6_final.v --final $(ECO_PNR)/6_final.v \
	  --reports $(ECO_PNR)/reports --config signoff/vpe_tile_eco.toml --output $@

# =============================================================================
# Hand-off views of the changed database
# =============================================================================

# As the tile's views (flow/scripts/views.tcl), one corner a session, from the
# changed database, and read back by the same view check.
ECO_VIEWS      := $(ECO_DIR)/views
ECO_VIEW_STAGE = FLOW_THREADS=$(ECO_THREADS) PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEWS) \
                 openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/scripts/views.tcl

eco-views: $(ECO_VIEWS)/vpe_tile.gds $(ECO_VIEWS)/vpe_tile_ss.lib $(ECO_VIEWS)/vpe_tile_tt.lib \
           $(ECO_VIEWS)/vpe_tile_ff.lib $(ECO_VIEWS)/vpe_tile_func.sdc $(ECO_VIEWS)/vpe_tile_shift.sdc

$(ECO_VIEWS)/vpe_tile.gds: $(ECO_PNR)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/vpe_tile_ss.lib: $(ECO_PNR)/6_final.odb flow/scripts/views.tcl flow/scripts/corner.tcl flow/scripts/via_rc.tcl
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	@rm -f $(ECO_VIEWS)/vpe_tile_ss.spef
	VIEW_CORNER=SS $(ECO_VIEW_STAGE) > $(ECO_LOGS)/views_ss.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/views_ss.log; exit 1; }

$(ECO_VIEWS)/vpe_tile_%.lib: $(ECO_PNR)/6_final.odb flow/scripts/views.tcl $(ECO_VIEWS)/vpe_tile_ss.lib
	@rm -f $(ECO_VIEWS)/vpe_tile_$*.spef
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(ECO_VIEW_STAGE) > $(ECO_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/vpe_tile_%.sdc: $(ECO_VIEWS)/vpe_tile_ss.lib flow/scripts/view_sdc.tcl flow/sdc/vpe_tile.sdc
	VIEW_MODE=$* FLOW_THREADS=$(ECO_THREADS) PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEWS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/scripts/view_sdc.tcl \
	  > $(ECO_LOGS)/view_sdc_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/view_sdc_$*.log; exit 1; }

eco-view-check: $(ECO_VIEWS)/vpe_tile_ss.lib $(ECO_VIEWS)/vpe_tile_tt.lib $(ECO_VIEWS)/vpe_tile_ff.lib \
                scripts/view_check.tcl tests/cases/view_wrapper.v
	@mkdir -p $(ECO_DIR)/view_check; status=0; for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) VIEW_CHECK_DIR=$(ECO_DIR)/view_check \
	    sta -no_init -no_splash -exit -threads 4 scripts/view_check.tcl \
	    > $(ECO_DIR)/view_check/view_check_$$corner.log 2>&1 || status=1; \
	  sed -n '/slack in ps/,$$p' $(ECO_DIR)/view_check/view_check_$$corner.log; done; exit $$status

# =============================================================================
# Power and IR drop stand-in of the changed database
# =============================================================================

# As the tile's ir-standin (Makefile): signoff 1.6d stops the power and ir
# checks on the specification's macro figure of 0 mW, so this runs the same
# two checks of the changed database with 0.001 mW a macro.
eco-ir-standin: $(ECO_PNR)/6_final.gds
	@mkdir -p $(ECO_DIR)/checks
	sed 's/^macro_mw.fakeram_256x64 = 0.0$$/macro_mw.fakeram_256x64 = 0.001/' signoff/vpe_tile.limits.toml > $(ECO_DIR)/checks/limits_standin.toml
	grep -q '^macro_mw.fakeram_256x64 = 0.001$$' $(ECO_DIR)/checks/limits_standin.toml
	sed 's#"signoff/vpe_tile.limits.toml"#"$(ECO_DIR)/checks/limits_standin.toml"#' signoff/vpe_tile_eco.toml > $(ECO_DIR)/checks/standin.toml
	grep -q '"$(ECO_DIR)/checks/limits_standin.toml"' $(ECO_DIR)/checks/standin.toml
	signoff run $(ECO_DIR)/checks/standin.toml --only power,ir -j 4 --out build/signoff/eco_standin

# =============================================================================
# Own checks of the changed database
# =============================================================================

# The project's own checks that sign-off does not make: cell counts and SLVT
# share, clock report, scan shift through the final netlist, and the reset
# check of the patched RTL.
eco-checks: $(ECO_PNR)/6_final.gds $(ECO_TREE)/.patched
	@mkdir -p $(ECO_DIR)/checks
	CHECK_ODB=$(ECO_PNR)/6_final.odb openroad -no_init -no_splash -exit scripts/count_cells.tcl
	rm -f $(ECO_PNR)/6_final.clock.spef
	status=0; for corner in SS TT FF; do \
	  CHECK_ODB=$(ECO_PNR)/6_final.odb CLOCK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status
	scripts/scan_shift.sh $(ECO_PNR)/6_final.odb $(ECO_DIR)/checks/scan
	scripts/reset_xcheck.sh $(ECO_TREE) $(ECO_DIR)/checks/xcheck
