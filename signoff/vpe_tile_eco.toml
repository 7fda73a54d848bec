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
# The change on the rebuilt tile adds its 27 gates and wires in four spares,
# and removes, resizes and moves no cell (runs/late_change_cells.txt).
[frozen]
start = "$start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gate that the change leaves without a load (runs/late_change_cells.txt).
except = ["_121326_"]
reason = "_121326_ (AND5x1) gave up its loads to copies of its inputs' logic that the patch made, so that the unchanged paths keep the frozen logic; left without a load it was removed as dead. No other cell moved or changed"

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
