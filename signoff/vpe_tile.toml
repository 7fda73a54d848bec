# =============================================================================
# vpe_tile.toml : sign-off configuration of the tile
# =============================================================================

include = ["signoff/vpe_tile.limits.toml", "signoff/vpe_tile.common.toml", "signoff/vpe_tile.modes.toml",
           "signoff/vpe_tile.bumps.toml"]
design  = "design.json"
patience = 4

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/synth/vpe_tile.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"
