# =============================================================================
# settings.tcl : flow settings of the 1.0 GHz grade, by stage
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# the outline of release 1.0, 756 rows
set floorplan_rows 756

# =============================================================================
# Setup repair
# =============================================================================

# Setup repair at placement, after the tree and after global route may use
# SLVT on the paths that LVT leaves short. The share of cells is reported
# after each repair and held under the specification's 25% by the cell count.
set flow_setup_slvt 1
