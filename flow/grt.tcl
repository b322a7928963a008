# ----------------------------------------------------------------------------
# grt.tcl
# Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source flow/settings.tcl
set kit_corners [lindex $repair_corners 0]
source flow/kit.tcl
source flow/stage.tcl

read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc flow/repair.sdc

set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Clock touch-up
# ----------------------------------------------------------------------------

# The tree builder can hang a lone register on a buffer two levels above the
# leaves (about 50 ps early), and an SRAM buffer that stands at a far pin
# arrives about 40 ps late. Such a register moves to the nearest leaf net of
# its tree, and such an SRAM buffer is fed one level higher.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree]} {
    dict lappend leaf_nets $tree [[$inst findITerm Y] getNet]
  }
}

foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+__f_(.*)$} [$inst getName] -> tree] || ![dict exists $leaf_nets $tree]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$sink getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [dict get $leaf_nets $tree] {
      lassign [[net_driver $net] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    puts [format "clock: %s moved from %s to %s" [$sink getName] [$inst getName] [[lindex $best 1] getName]]
  }
}

foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} continue
  set input  [$inst findITerm A]
  set driver [net_driver [$input getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_cluster_diameter * $dbu} continue
  set upper [[$driver findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} continue
  $input disconnect
  $input connect $upper
  puts [format "clock: %s fed from %s" [$inst getName] [$upper getName]]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

if {[catch {global_route -congestion_report_file [stage_report grt_congestion.rpt] -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error $message
}

estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set kept [keep_gate_enables [concat $clock_root_gates $clock_leaf_gates]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
unset_dont_touch $kept

# Repair can put a long-wire buffer over a macro, so the window is as wide
# as in placement.
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -congestion_report_file [stage_report grt_congestion_repair.rpt]
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this check can only
# confirm that nothing is flagged.
check_antennas -report_file [stage_report grt_antennas.txt]

estimate_parasitics -global_routing
report_stage_timing grt
report_stage_area grt

write_db $build_dir/5_1_grt_slow.odb
