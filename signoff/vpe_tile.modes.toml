# =============================================================================
# vpe_tile.modes.toml : modes of the 850 MHz tile and its late change
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/vpe_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vpe_tile.sdc"]
