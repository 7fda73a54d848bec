# =============================================================================
# settings.tcl : flow settings of the low-power tile, by stage
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# the outline of release 1.0, 756 rows
set floorplan_rows 756

# =============================================================================
# Clock tree
# =============================================================================

# Every register gate is copied for each cluster of 20 of its registers, the
# builder's leaf size. In the first build a gate over 128 registers along the
# ring datapath took a tree of its own of 120 to 150 ps at SS, register skew
# rose to 66.4 ps and insertion to 463.0 ps.
set flow_gate_cluster_size 20
