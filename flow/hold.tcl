# ----------------------------------------------------------------------------
# hold.tcl
# Hold repair at the fast corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set kit_corners [lindex $repair_corners 1]
source flow/kit.tcl
source flow/stage.tcl

set stage  $::env(STAGE)
set routed [expr {$stage eq "grt"}]

read_db $build_dir/$::env(INPUT)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

if {$routed} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  if {![grt::have_routes]} {
    global_route -congestion_report_file [stage_report ${stage}_congestion_reload.rpt]
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc flow/repair.sdc

set_dont_use $dont_use_cells
unset_dont_use $hold_cells

report_stage_timing ${stage}_fast_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$routed} {
  global_route -start_incremental
}
# Liberty's slew limit is tighter at FF (320 ps) than at SS, so the design
# rules are repaired here too (a register driving 89 loads read 329 ps
# at FF in run 05). After global routing the margin is 20%: in run 09 a
# BUFx10 with 93 loads read 334.6 ps at FF once routed and extracted, at
# least 16% over the 288 ps that a 10% margin lets through here.
set slew_margin [expr {$routed ? 20 : 10}]
repair_design -slew_margin $slew_margin -cap_margin 10
set kept [keep_gate_enables [concat $clock_root_gates $clock_leaf_gates]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
unset_dont_touch $kept
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file [stage_report ${stage}_congestion_hold.rpt]
}
check_placement -verbose
global_connect

if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_stage_timing ${stage}_fast

write_db $build_dir/$::env(OUTPUT)
