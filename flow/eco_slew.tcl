# ----------------------------------------------------------------------------
# eco_slew.tcl
# Slew touch-up on the routed database by threshold swap
# ----------------------------------------------------------------------------

# Routed wires can leave a few pins a little over the slow corner's slew
# limit that global routing's estimate met (6 pins, up to 17 ps over 320 ps,
# in the clean run of the run 06 commit). The driver of each such net moves
# to the next faster threshold flavour of the same cell, which has the same
# footprint and pins, so no wire changes. The session reads the slow corner
# and the functional constraints, whose slew limits are the Liberty limits
# that every mode shares. Like the hold sessions of flow/eco.tcl, it only
# writes the swaps, and it writes first, so that the hold sessions leave
# these drivers as they are.
source flow/settings.tcl
set kit_corners [lindex $repair_corners 0]
source flow/kit.tcl
source flow/stage.tcl

set swaps $build_dir/eco_swaps.txt
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/eco_swaps.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_slew.spef
read_spef $build_dir/eco_slew.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $stem$next]
}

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

set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators]
  puts "eco: round $round, [llength $pins] pins over the slew limit"
  if {![llength $pins]} break
  set changed 0
  set moved [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      puts "eco: $name has no driving cell"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $moved [$inst getName]]} continue
    dict set moved [$inst getName] 1
    set master [faster_master [$inst getMaster]]
    if {$master eq "" || $master eq "NULL"} {
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
      continue
    }
    puts [format "eco: %s %s to %s for %s" [$inst getName] [[$inst getMaster] getName] [$master getName] $name]
    $inst swapMaster $master
    set out [open $swaps a]
    puts $out [list [$inst getName] [$master getName] slew]
    close $out
    incr swapped
    incr changed
  }
  if {!$changed} break
}

set left [llength [slew_violators]]
report_stage_timing eco_slew_SS
puts "eco: $swapped drivers moved to a faster threshold, $left pins over the slew limit"
