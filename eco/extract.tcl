# =============================================================================
# extract.tcl : SPEF of a changed database
# =============================================================================

# Extraction reorders every net's wires and drops the router's patch shapes,
# so it runs in a session of its own, and a session that writes a database
# only reads the SPEF.
source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_INPUT)
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
