# =============================================================================
# config.mk : ORFS synthesis settings for vpe_tile
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = vpe_tile
export DESIGN_NICKNAME = vpe_tile

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/vpe_pkg.sv \
                            $(filter-out %/vpe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/vpe_tile.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first, so it gives the flops and the tie cells. RVT is loaded for
# the clock gates, which the RTL instantiates as ICGx1_ASAP7_75t_R. SLVT is
# left to placement repair, where its share can be held under 25%.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform
# assigns this list with '=', and only an override survives it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =============================================================================
# Synthesis
# =============================================================================

# Without the platform's FAx1 and HAxp5 adder map, ABC builds the adders from
# faster gates. The generic ABC pass is skipped, so the speed script maps the
# whole design against the clock.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
