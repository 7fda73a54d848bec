# =============================================================================
# eco_settings.tcl : settings of the low-power tile's routed ECO
# =============================================================================

# The SRAM clocks run on a trunk of their own (flow/scripts/cts.tcl,
# flow_sram_trunk), whose nets reach every bank of a row. In build 4 the
# ECO moved banks 0 to 2 to other trunk nets and put delay buffers ahead of
# their SRAM clock buffers; the trunk nets were routed again and the banks
# came out 124 to 168 ps ahead at SS, against 120 (runs/low_power.rst,
# section 10). As for the 1.0 GHz grade, delay buffers go after the bank's
# SRAM clock buffer, so that the net that feeds the bank keeps its pins and
# its route, and the lead is judged on late arrivals, as the clock report
# does.
set flow_sram_delay_after_buffer 1
set flow_lead_late 1
