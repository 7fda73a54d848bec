# =============================================================================
# vpe_tile_eco.toml : sign-off of the tile after the bank-select change
# =============================================================================

include  = ["signoff/vpe_tile.limits.toml", "signoff/vpe_tile.common.toml", "signoff/vpe_tile.modes.toml",
            "signoff/vpe_tile.bumps.toml"]
design   = "$design"
patience = 4

# The change builds under build/eco from the database of record. A trial on
# another start database sets these three on the command line (-D).
[vars]
design = "eco/design.json"
eco    = "build/eco"
start  = "build/pnr"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "$eco/synth/vpe_tile.v"
odb   = "$eco/pnr/6_final.odb"
gds   = "$eco/pnr/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# Only the patch gates and their nets may differ from the layout of record.
[frozen]
start = "$start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gate that the change leaves without a load, and two gates that setup
# repair made wider, which moved one site to fit (runs/late_change_cells.txt).
except = ["_119605_", "_074125_", "_119107_"]
reason = "_119605_ (OR3x1) is replaced by a copy that takes the changed bank bit; every load moved to the copy, and the gate, left without a load, was removed as dead. _074125_ (OR5x1 to OR5x2) and _119107_ (OR3x1 to OR3x2) lie on changed bank-select paths under 5 ps at SS; setup repair gave them drive 2, and each wider cell moved one site (0.054 um) to legalize"

# =============================================================================
# Goals of the change
# =============================================================================

# The strided run (load/store unit and DMA at 128 B and 1 KB together) gives
# the lower of its two rates. On the frozen mapping every access of a 128 B
# stride meets one bank; the change spreads them over all eight, so both
# ports run at full rate.
[[goal]]
figure = "bench_stride_mem_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_stride_dma_beats_per_cycle"
min    = 1.0
