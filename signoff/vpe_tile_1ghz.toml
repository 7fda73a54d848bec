# =============================================================================
# vpe_tile_1ghz.toml : sign-off configuration of the 1.0 GHz grade
# =============================================================================

include  = ["signoff/vpe_tile_1ghz.limits.toml", "signoff/vpe_tile.common.toml", "$bumps"]
design   = "grade_1ghz/design.json"
patience = 4

# The equivalence run against the late change sets synth on the command line
# (-D synth=build/eco/synth/vpe_tile.v), a check of an earlier stage sets
# odb, and the drop at another bump array offset sets bumps.
[vars]
synth = "build/1ghz/synth/vpe_tile.v"
odb   = "build/1ghz/pnr/6_final.odb"
bumps = "signoff/vpe_tile_1ghz.bumps.toml"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "$synth"
odb   = "$odb"
gds   = "build/1ghz/pnr/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/vpe_tile.sdc"]
vars = { VPE_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vpe_tile.sdc"]
vars = { VPE_GRADE = "1ghz" }
