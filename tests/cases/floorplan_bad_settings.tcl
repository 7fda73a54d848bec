# =============================================================================
# floorplan_bad_settings.tcl : flow settings with signals on M8
# =============================================================================

set_routing_layers -signal M2-M8 -clock M4-M8
