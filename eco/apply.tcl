# ----------------------------------------------------------------------------
# apply.tcl
# Margin ECO on the routed database of release 1.0
# ----------------------------------------------------------------------------

# The session makes the planned swaps, hold buffers and port buffers on the routed
# database and reroutes only the nets that they touch. It extracts nothing,
# because extraction drops the router's patches from the database.
source flow/settings.tcl
source flow/kit.tcl
source flow/stage.tcl
source eco/buffer.tcl

set eco_dir $::env(ECO_BUILD)
read_db $eco_dir/start.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
if {![grt::have_routes]} {
  error "eco: the start database holds no global route"
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Swaps and hold buffers
# ----------------------------------------------------------------------------

set swaps   0
set ports   0
set buffers {}
set touched {}
set in [open $eco_dir/changes.txt]
foreach line [split [read $in] \n] {
  if {[llength $line] < 3} continue
  lassign $line kind target master name
  switch $kind {
    swap {
      [$block findInst $target] swapMaster [[ord::get_db] findMaster $master]
      incr swaps
    }
    hold {
      set pin [get_pins $target]
      set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lappend touched [[[$sink findITerm [regsub {^.*/} $target ""]] getNet] getName]
      lassign [$sink getLocation] x y
      lappend buffers [list [hold_buffer $pin $master $name] $x $y [$sink getName]]
      lappend touched ${name}_net
    }
    port {
      # The buffer goes to the core's edge next to the port's pin.
      set bterm [$block findBTerm $target]
      lappend touched [[$bterm getNet] getName]
      set box  [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      lappend buffers [list [port_buffer $target $master $name] $x $y "port $target"]
      lappend touched ${name}_net
      incr ports
    }
    default {
      error "eco: unknown change '$line'"
    }
  }
}
close $in

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------

# Each buffer takes the place of a run of abutting filler and decap cells
# near its endpoint, in its own row or one nearby, so that no start cell
# moves. The rest of the run is filled again with single-site fillers.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fills} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $fills]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
}

# Best run start for a cell of this width, as {cost y index count}
proc best_gap {x y width} {
  global fill_by_row row_height row_origin
  set best ""

  # A port's pin lies off the row grid.
  set y [expr {$row_origin + round(double($y - $row_origin) / $row_height) * $row_height}]
  for {set step -12} {$step <= 12} {incr step} {
    set row_y [expr {$y + $step * $row_height}]
    if {![dict exists $fill_by_row $row_y]} continue
    set fills [dict get $fill_by_row $row_y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      set end $start
      set last $first
      while {$last < $count} {
        lassign [lindex $fills $last] fill_x fill_width
        if {$fill_x != $end} break
        set end [expr {$fill_x + $fill_width}]
        incr last
        if {$end - $start >= $width} break
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $first [expr {$last - $first}]]
      }
    }
  }
  return $best
}

set removed {}
set refilled 0
foreach entry $buffers {
  lassign $entry buffer x y sink
  set width [[$buffer getMaster] getWidth]
  set gap [best_gap $x $y $width]
  if {$gap eq ""} {
    error "eco: no fill run near $sink for [$buffer getName]"
  }
  lassign $gap cost row_y first count
  set fills [dict get $fill_by_row $row_y]
  set run [lrange $fills $first [expr {$first + $count - 1}]]
  lassign [lindex $run 0] start
  lassign [lindex $run end] last_x last_width last_inst
  set end [expr {$last_x + $last_width}]
  set flavour [regsub {^.*_ASAP7_75t_} [[$last_inst getMaster] getName] ""]
  set orient  [[lindex $run 0 2] getOrient]
  foreach fill $run {
    lappend removed [[lindex $fill 2] getName]
    odb::dbInst_destroy [lindex $fill 2]
  }
  dict set fill_by_row $row_y [lreplace $fills $first [expr {$first + $count - 1}]]

  $buffer setOrient $orient
  $buffer setLocation $start $row_y
  $buffer setPlacementStatus PLACED
  set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  for {set fill_x [expr {$start + $width}]} {$fill_x < $end} {incr fill_x $site_width} {
    set fill [odb::dbInst_create $block $filler eco_fill_$refilled]
    $fill setOrient $orient
    $fill setLocation $fill_x $row_y
    $fill setPlacementStatus PLACED
    incr refilled
  }
  puts [format "eco: %s (%s) at %.3f %.3f, %.3f um from %s" [$buffer getName] [[$buffer getMaster] getName] \
    [expr {double($start) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}] $sink]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute of the touched nets
# ----------------------------------------------------------------------------

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]
detailed_route -output_drc [stage_report eco_route_drc.rpt] -drc_report_iter_step 5 -verbose 1
check_antennas -report_file [stage_report eco_antennas.txt]

set out [open $eco_dir/eco_cells.txt w]
puts $out "# swaps $swaps"
puts $out "# buffers [expr {[llength $buffers] - $ports}]"
puts $out "# ports $ports"
puts $out "# rerouted [llength [lsort -unique $touched]]"
puts $out "# removed [llength $removed]"
puts $out "# refilled $refilled"
foreach name [lsort -unique $touched] {
  puts $out "net $name"
}
foreach name $removed {
  puts $out "removed $name"
}
close $out
puts "eco: $swaps swaps, [expr {[llength $buffers] - $ports}] hold buffers, $ports port buffers,\
  [llength $removed] fill cells removed,\
  $refilled refilled, [llength [lsort -unique $touched]] nets rerouted"

write_db $eco_dir/5_3_eco.odb
