# =============================================================================
# vpe_tile.toml : sign-off configuration of the tile
# =============================================================================

include = ["signoff/vpe_tile.limits.toml", "signoff/vpe_tile.bumps.toml"]
design  = "design.json"
patience = 4

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/synth/vpe_tile.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/vpe_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vpe_tile.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# =============================================================================
# Ring return paths
# =============================================================================

# The return paths close each ring through the tiles of a row or column and
# abut like the forward rings, so they carry the ring budgets.
[[timing.port]]
name      = ["row_wrap_in_*", "col_wrap_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]

[[timing.port]]
name      = ["row_wrap_out_*", "col_wrap_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.721]
