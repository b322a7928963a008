# ----------------------------------------------------------------------------
# eco.tcl
# Hold touch-up on the routed database by threshold swap
# ----------------------------------------------------------------------------

# The last hold misses after routing are a picosecond or so (mbist_start,
# -0.7 ps at FF in run 06). A data cell on such a path moves to the next
# slower threshold flavour of the same cell, which has the same footprint
# and pins, so no wire changes. Each mode's own constraints are read in a
# session of its own at FF, as at sign-off. Extraction drops the router's
# patches from the database, so these sessions only write the swaps, which
# flow/eco_apply.tcl makes on the routed database.
source flow/settings.tcl
set kit_corners [lindex $repair_corners 1]
source flow/kit.tcl
source flow/stage.tcl

set mode $::env(MODE)
set swaps $build_dir/eco_swaps.txt
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/eco_swaps.tcl

# The session times with the extracted parasitics only once they are read
# back from a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_$mode.spef
read_spef $build_dir/eco_$mode.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Hold target in ps
set hold_target 2.0

proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $stem$next]
}

# Drivers that the slew session moved to a faster flavour stay as they are.
set slew_drivers [dict create]
if {[file exists $swaps]} {
  set in [open $swaps]
  foreach line [split [read $in] \n] {
    if {[lindex $line 2] eq "slew"} {
      dict set slew_drivers [lindex $line 0] 1
    }
  }
  close $in
}

set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_target]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    # Cells between the launch and the endpoint, nearest the endpoint first
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isSequential] || [dict exists $slew_drivers [$inst getName]]} continue
      set master [slower_master [$inst getMaster]]
      if {$master eq "" || $master eq "NULL"} continue
      puts [format "eco: %s %s to %s" [$inst getName] [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
      set out [open $swaps a]
      puts $out [list [$inst getName] [$master getName]]
      close $out
      incr swapped
      incr changed
      break
    }
  }
  if {!$changed} break
}

report_stage_timing eco_${mode}_FF
puts "eco: $swapped cells moved to a slower threshold in $mode"
