# =============================================================================
# via_rc.tcl : via resistances for extraction
# =============================================================================

# The technology LEF gives the cut layers no resistance, so an extraction
# from it leaves the vias out of every SPEF. This sets the platform's via
# resistances (setRC.tcl, in kilohms) on the cut layers, with V9 at V8's
# figure, which the platform leaves out. The flow's stages before this file
# extract without them.
proc set_via_resistance {} {
  set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set via_ohms {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer kilohms]} {
      dict set via_ohms $layer [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
  if {[dict size $via_ohms] != 8} { error "via_rc: [dict size $via_ohms] via resistances in setRC.tcl, 8 expected" }
  dict set via_ohms V9 [dict get $via_ohms V8]
  dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
