# ----------------------------------------------------------------------------
# stage.tcl
# Timing, clock and area records of a stage
# ----------------------------------------------------------------------------

proc stage_report {name} {
  return [file join $::build_dir reports $name]
}

# A session with one corner has a single unnamed scene.
proc stage_scene {corner} {
  if {[llength $::kit_corners] == 1} {
    return [list [lindex [sta::scenes] 0] {}]
  }
  return [list [sta::find_scene $corner] [list -scenes $corner]]
}

# Slack per corner of the loaded constraints, in ps, with the worst paths.
proc report_stage_timing {stage} {
  set out [open [stage_report ${stage}_timing.txt] w]
  puts $out [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::kit_corners {
    lassign [stage_scene $corner] scene scope
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
    report_checks -path_delay max {*}$scope -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > [stage_report ${stage}_setup_$corner.txt]
    report_checks -path_delay min {*}$scope -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > [stage_report ${stage}_hold_$corner.txt]
  }
  puts $out [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $out
  puts "$stage timing"
  puts [read [open [stage_report ${stage}_timing.txt]]]
}

# Arrival at every register and SRAM clock pin. The skew figure is the
# spread of the pins' mid arrival, between early and late, and is only
# taken with one corner loaded.
proc report_stage_clock {stage} {
  set out [open [stage_report ${stage}_clock.txt] w]
  if {[llength $::kit_corners] == 1} {
    set sinks [dict create]
    foreach pin [concat [all_registers -clock_pins] \
                   [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
      dict set sinks [get_full_name $pin] $pin
    }
    set arrivals {}
    dict for {name pin} $sinks {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] ||
          abs($early) > 1e6 || abs($late) > 1e6} continue
      lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
    }
    if {![llength $arrivals]} {
      lappend arrivals {0.0 none}
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $out [format "corner         %s" [lindex $::kit_corners 0]]
    puts $out [format "clock pins     %8d" [llength $arrivals]]
    puts $out [format "earliest       %8.1f ps  %s" $earliest $earliest_pin]
    puts $out [format "latest         %8.1f ps  %s" $latest $latest_pin]
    puts $out [format "skew           %8.1f ps" [expr {$latest - $earliest}]]
  }
  foreach corner $::kit_corners {
    puts $out "\n$corner"
    puts $out [report_clock_skew_string $corner]
  }
  close $out
  puts "$stage clock"
  puts [read [open [stage_report ${stage}_clock.txt]]]
}

proc report_clock_skew_string {corner} {
  lassign [stage_scene $corner] scene scope
  utl::teeStringBegin
  report_clock_latency {*}$scope -digits 1
  report_clock_skew -setup {*}$scope -digits 1
  return [utl::teeStringEnd]
}

proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]] &&
              ![string match DECAP* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set out [open [stage_report ${stage}_area.txt] w]
  puts $out [format "cells          %10d" $cells]
  puts $out [format "cell area      %10.1f um2" $area]
  puts $out [format "macro area     %10.1f um2" $macro_area]
  puts $out [format "utilization    %10.1f %%" [expr {100 * ($area + $macro_area) / $core_area}]]
  close $out
  puts "$stage area"
  puts [read [open [stage_report ${stage}_area.txt]]]
}

# Nets on the buffer chain into a clock-gate enable. The gate's check is
# against the early clock at the root, so a hold buffer shared with its
# enable costs setup that the other loads do not need (ctl_clk_en missed
# setup by 24 ps in run 05). Hold repair leaves these nets alone and delays
# the other loads behind them. The nets are returned, so that the caller
# can free them again, since the mark is kept in the database.
proc keep_gate_enables {gates} {
  set block [ord::get_db_block]
  set kept {}
  foreach name $gates {
    set net [[[$block findInst $name] findITerm ENA] getNet]
    while {$net ne "NULL"} {
      set sta_net [get_nets [string map {\\ {}} [$net getName]]]
      set_dont_touch $sta_net
      lappend kept $sta_net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $kept
}
