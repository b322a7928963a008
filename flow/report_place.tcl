# ----------------------------------------------------------------------------
# report_place.tcl
# Placed timing, constraint and legality checks
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set reports $build_dir/reports
set misses  {}

proc verdict {checked} {
  global mode misses reports
  puts [read [open $reports/place_timing_$mode.txt]]
  foreach miss $misses {
    puts "MISS $miss"
  }
  if {[llength $misses]} {
    error "place report ($mode): [llength $misses] misses"
  }
  puts "place report ($mode): $checked clean"
  exit
}

read_db $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name in the SDC matches nothing, so the warnings
# are caught here and counted as misses.
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match "*not found*" $line]} {
    lappend misses "constraints ($mode): $line"
  }
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
set clean [check_setup -verbose]
set setup_log [utl::teeStringEnd]
set out [open $reports/check_setup_$mode.txt w]
puts $out $setup_log
close $out

if {!$clean} {
  lappend misses "constraints ($mode): check_setup finds unconstrained or unclocked points, see check_setup_$mode.txt"
}

# ----------------------------------------------------------------------------
# Collar paths in MBIST
# ----------------------------------------------------------------------------

# The MBIST constant must hold every collar on its test side: each macro
# input but the clock is timed from the sequencer, and no functional
# register or input port reaches one.
if {$mode eq "mbist"} {
  set macro_inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend macro_inputs $pin
    }
  }

  set test_ends  0
  set test_other {}
  foreach end [find_timing_paths -to $macro_inputs -path_delay max -group_path_count [llength $macro_inputs] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    incr test_ends
    set start [get_full_name [get_property $end startpoint]]
    if {![string match u_mbist.* $start]} {
      lappend test_other "[get_full_name [get_property $end endpoint]] from $start"
    }
  }

  set functional_starts [get_ports {key_* axi_*} -filter "direction == input"]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match u_mbist.* $name] && ![string match *collar_sel* $name] &&
        [get_property $cell ref_name] ni {fakeram7_256x32 fakeram_256x64 fakeram7_256x256}} {
      lappend functional_starts $cell
    }
  }
  set functional_ends [find_timing_paths -from $functional_starts -to $macro_inputs -path_delay max \
                         -group_path_count 5 -endpoint_path_count 1]

  set out [open $reports/collar_paths_mbist.txt w]
  puts $out [format "macro inputs timed      %5d of %d" $test_ends [llength $macro_inputs]]
  puts $out [format "from outside u_mbist    %5d" [llength $test_other]]
  puts $out [format "functional paths        %5d (first 5 kept)" [llength $functional_ends]]
  foreach end $functional_ends {
    puts $out "  [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  }
  close $out

  if {$test_ends != [llength $macro_inputs]} {
    lappend misses "collar (mbist): [expr {[llength $macro_inputs] - $test_ends}] of [llength $macro_inputs] macro inputs have no timed test path"
  }
  if {[llength $test_other]} {
    lappend misses "collar (mbist): [llength $test_other] macro inputs timed from outside the sequencer, first [lindex $test_other 0]"
  }
  if {[llength $functional_ends]} {
    lappend misses "collar (mbist): functional paths reach macro inputs, see collar_paths_mbist.txt"
  }
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_$mode.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold_$mode.txt

set out [open $reports/place_timing_$mode.txt w]
puts $out [format "mode            %s"       $mode]
puts $out [format "corner          SS, 0.63 V, 100 C, ideal clocks, estimated wires"]
puts $out [format "setup wns       %8.1f ps" [sta::worst_slack -max]]
puts $out [format "setup tns       %8.1f ps" [sta::total_negative_slack -max]]
puts $out [format "hold wns        %8.1f ps" [sta::worst_slack -min]]
puts $out [format "hold tns        %8.1f ps" [sta::total_negative_slack -min]]
puts $out [format "setup failing   %8d"      [sta::endpoint_violation_count max]]
puts $out [format "hold failing    %8d"      [sta::endpoint_violation_count min]]
close $out

# Placement, macros, supply and the picture do not depend on the mode, so
# they are checked with the functional constraints only.
if {$mode ne "func"} {
  verdict "constraints"
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $reports/check_placement.json} message]} {
  lappend misses "placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misses "macro $name: not fixed"
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend misses "macro $name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name: outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} connected] || !$connected} {
    lappend misses "supply $net: grid not connected, see power_grid_$net.rpt"
  }
}

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  lappend misses "supply: $unpowered supply pins on no net"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set out [open $reports/place_boxes.csv w]
puts $out [join [concat die [microns [$block getDieArea]]] ,]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [join [concat sram [microns [$inst getBBox]]] ,]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    puts $out [join [concat cell [microns [$inst getBBox]]] ,]
  }
}

# Ports are drawn half a micron larger than they are, so that they show.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    lassign [microns [$pin getBBox]] x0 y0 x1 y1
    puts $out [join [list pin [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] ,]
  }
}
close $out

exec $::env(PYTHON_EXE) flow/picture.py $reports/place_boxes.csv $reports/place.png

verdict "constraints, placement, macros and supply"
