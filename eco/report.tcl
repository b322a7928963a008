# ----------------------------------------------------------------------------
# report.tcl
# Endpoints under the margin goal, before and after the ECO
# ----------------------------------------------------------------------------

# One mode and corner to a session, on a routed database and its SPEF.
# Setup is counted at SS and hold at FF, and both sides at each.
source flow/settings.tcl
set kit_corners [list $::env(CORNER)]
source flow/kit.tcl
source flow/stage.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set label  $::env(LABEL)_${mode}_$corner

read_db   $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Goal of the ECO's sign-off configuration, in ps
set goal 10.0

set out [open [stage_report ${label}_endpoints.txt] w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $goal]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $out [format "%-5s %-3s endpoints under %.0f ps  %6d" $corner $side $goal [llength $paths]]
  foreach path [lrange $paths 0 9] {
    puts $out [format "  %8.1f  %s from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $out
puts [read [open [stage_report ${label}_endpoints.txt]]]

report_stage_timing $label
