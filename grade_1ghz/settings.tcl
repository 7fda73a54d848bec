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

# =============================================================================
# Routed ECO
# =============================================================================

# A driver whose load comes within 10% of its Liberty capacitance limit on
# the flow's extraction is mended with the violators. Sign-off's extraction
# read one AOI21x1 0.48 fF (2.1%) over a limit that the flow's extraction
# had read it under; 10% leaves room for that and for the second ECO round's
# changes to a net's neighbours.
set flow_capacitance_margin 0.10
