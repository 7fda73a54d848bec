# =============================================================================
# settings.tcl : flow settings of the tile, by stage
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# The outline of release 1.0, 756 rows, which the first synthesis of the
# 12-entry tile set. A later synthesis can differ by a few percent of cell
# area, and an outline taken from it would move every pin of the cluster.
set floorplan_rows 756
