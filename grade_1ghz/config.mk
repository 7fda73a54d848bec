# =============================================================================
# config.mk : ORFS synthesis settings of the 1.0 GHz grade
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# =============================================================================
# Design
# =============================================================================

# The released RTL, but for the bank select of the late change, made from its
# patch in the grade's build folder, and the modules restructured for timing.
GRADE_RTL := $(PROJECT_ROOT)/build/1ghz/rtl/vpe_bank_select.sv \
             $(sort $(wildcard $(PROJECT_ROOT)/grade_1ghz/rtl/*.sv))

export VERILOG_FILES := $(filter-out $(addprefix %/,$(notdir $(GRADE_RTL))),$(VERILOG_FILES)) $(GRADE_RTL)

# =============================================================================
# Synthesis
# =============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every mapped gate is LVT. The released tile mapped three quarters of its
# logic to RVT and left placement repair to swap the critical paths, which
# at 1,000 ps left RVT gates on the worst paths. RVT stays loaded for the
# clock gates, which the RTL instantiates.
override export DONT_USE_CELLS += *_ASAP7_75t_R
