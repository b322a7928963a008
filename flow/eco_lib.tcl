# ----------------------------------------------------------------------------
# eco_lib.tcl
# Procedures that the ECO sessions share
# ----------------------------------------------------------------------------

# Pins over their slew limit, read from the checker's own report.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The cell that drives the net of a pin, or "" where a port drives it.
proc net_driver {name} {
  set net [get_nets -of_objects [get_pins $name]]
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $candidate]]
  }
  return ""
}
