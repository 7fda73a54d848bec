# =============================================================================
# config.mk : ORFS synthesis settings of the low-power tile
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# =============================================================================
# Design
# =============================================================================

# The released RTL, but for the files of the patched tree in the tile's build
# folder: the bank select of the late change and the clock gates
# (lowpower/power_gates.patch). Every other setting is the tile's.
LP_CHANGED := $(sort $(shell sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' \
                $(PROJECT_ROOT)/eco/bank_select_xor.patch $(PROJECT_ROOT)/lowpower/power_gates.patch))
LP_RTL     := $(addprefix $(PROJECT_ROOT)/build/lp/tree/rtl/,$(LP_CHANGED))

export VERILOG_FILES := $(filter-out $(addprefix %/rtl/,$(notdir $(LP_RTL))),$(VERILOG_FILES)) $(LP_RTL)
