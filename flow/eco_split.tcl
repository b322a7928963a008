# ----------------------------------------------------------------------------
# eco_split.tcl
# Fanout split on the routed database for the last slew misses
# ----------------------------------------------------------------------------

# A net with many loads can come out of detailed routing over Liberty's slew
# limit that global routing's estimate met. In run 09 a BUFx10 driving 93
# loads read 334.6 ps at FF against 320 ps (the loads' input capacitance is
# a third higher in the fast Liberty than in the slow one); its faster
# flavour took 2.4 ps off and a BUFx16f 8 ps, so no swap in place mends it.
# Here the far half of such a net's loads, by distance from the driver,
# moves behind a new buffer of the driver's own cell placed at their centre.
# Only the new buffers are legalized, every other cell stays locked, and the
# router rebuilds only the split nets, so the rest of the layout is kept.
#
# The session reads one corner (CORNER, SS or FF) with the func constraints;
# the slew limits are Liberty's and the same in every mode. It reads INPUT
# and writes OUTPUT in the build folder; with no miss the database passes
# through unchanged.
source flow/settings.tcl
set corner $::env(CORNER)
set kit_corners $corner
source flow/kit.tcl
source flow/stage.tcl
source flow/eco_lib.tcl

# Buffer for a net whose driver is not itself a buffer
set split_buffer BUFx10_ASAP7_75t_L

read_db $build_dir/$::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_split_$corner.spef
read_spef $build_dir/eco_split_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set pins [slew_violators]
puts "eco_split: [llength $pins] pins over the slew limit at $corner"

# Nets to split, by driving cell
set nets [dict create]
foreach name $pins {
  set inst [net_driver $name]
  if {$inst eq ""} {
    puts "eco_split: $name has no driving cell"
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  dict set nets [get_full_name $net] $inst
}

if {[dict size $nets]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  if {![grt::have_routes]} {
    global_route -congestion_report_file [stage_report eco_split_${corner}_congestion_reload.rpt]
  }
  global_route -start_incremental

  set added {}
  set index 0
  dict for {net_name driver} $nets {
    set out_pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $out_pin] getAvgXY] ok dx dy
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [get_full_name $pin] $x $y [expr {hypot($x - $dx, $y - $dy)}]]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set sx 0
    set sy 0
    foreach load $far {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr {$sx / [llength $far] / double($dbu)}]
    set cy [expr {$sy / [llength $far] / double($dbu)}]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      set master $split_buffer
    }
    set name eco_split_${corner}_$index
    insert_buffer -net $net_name -load_pins [lmap load $far {lindex $load 0}] -buffer_cell $master \
      -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    puts [format "eco_split: %s of %d loads on %s behind a %s at %.2f %.2f" [llength $far] \
      [llength $loads] $net_name $master $cx $cy]
    # The command adds a number to the names it is given: find the buffer
    # as the new driver of a moved load.
    set inst [net_driver [lindex $far 0 0]]
    puts "eco_split: [$inst getName] ([$inst getPlacementStatus]) drives [lindex $far 0 0]"
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
    incr index
  }

  # Legalize the new buffers alone, with the fillers out of the way.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  global_route -end_incremental -congestion_report_file [stage_report eco_split_${corner}_congestion.rpt]

  # The router rebuilds the wires of the split nets only.
  foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  detailed_route -output_drc [stage_report eco_split_${corner}_drc.rpt] -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file [stage_report eco_split_${corner}_antennas.txt]
}

puts "eco_split: [dict size $nets] nets split at $corner"
write_db $build_dir/$::env(OUTPUT)
