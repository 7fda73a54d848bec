# =============================================================================
# eco_settings.tcl : settings of the 1.0 GHz grade read by the routed ECO
# =============================================================================

# The SRAM clock lead is judged on late arrivals, as the clock report judges
# it, and a bank over the lead at SS takes its delay buffers after its SRAM
# clock buffer, so that the tree net feeding the bank keeps its pins and its
# route. In run g3 the first ECO round moved bank 5's tap to the root net
# for a lead of 25.9 ps at FF on early arrivals (32.3 ps on late ones) and
# put a delay buffer ahead of bank 0's SRAM clock buffer; the root net,
# routed again, then reached banks 0, 4 and 5 44 to 56 ps later at FF, and
# their leads fell to -10 to 20 ps.
set flow_lead_late 1
set flow_sram_delay_after_buffer 1
