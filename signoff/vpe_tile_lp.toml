# =============================================================================
# vpe_tile_lp.toml : sign-off configuration of the low-power tile
# =============================================================================

include  = ["signoff/vpe_tile_lp.limits.toml", "signoff/vpe_tile.common.toml", "$bumps"]
design   = "lowpower/design.json"
patience = 4

# A check of an earlier stage sets odb, and the drop at another bump array
# offset sets bumps. The drop with 2.0 mW added to every macro has a file of
# its own (vpe_tile_lp_bound.toml).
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
