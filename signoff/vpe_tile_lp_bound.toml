# =============================================================================
# vpe_tile_lp_bound.toml : low-power tile, drop with every macro at full rate
# =============================================================================

# The workload no longer clocks its idle macros, so the drop is also judged
# with 2.0 mW added to every macro, the grid's sizing figure. The accessed
# macros then count twice, which makes this a bound. Run with --only ir.
include  = ["signoff/vpe_tile_lp.limits.toml", "signoff/vpe_tile.common.toml", "$bumps"]
design   = "lowpower/design.json"
patience = 4

[vars]
synth = "build/lp/synth/vpe_tile.v"
odb   = "build/lp/pnr/6_final.odb"
bumps = "signoff/vpe_tile.bumps.toml"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "$synth"
odb   = "$odb"
gds   = "build/lp/pnr/6_final.gds"

# =============================================================================
# Power
# =============================================================================

[power]
macro_mw.fakeram_256x64 = 2.0

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/vpe_tile.sdc"]
vars = { VPE_GRADE = "lp" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vpe_tile.sdc"]
vars = { VPE_GRADE = "lp" }
