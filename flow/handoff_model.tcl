# ----------------------------------------------------------------------------
# handoff_model.tcl
# Early and late Liberty models at one mode and corner
# ----------------------------------------------------------------------------

# One corner to a session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output.
set mode   $::env(MODE)
set corner $::env(CORNER)
set kit_corners [list $corner]
source flow/kit.tcl

set final_dir   [expr {[info exists ::env(FINAL_BUILD)] ? $::env(FINAL_BUILD) : "build/final"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]

read_db $final_dir/6_final.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's hand-off SDC gives clocks, case analysis and derates, so the
# model carries the block's own 5% OCV. Its port delays, drivers and loads
# are the block's budgets and stay out: every arc counts from the pin, and
# a driving cell on clk would add its own delay to every arc. The reference
# registers of the budgets are kept for the log.
set reference_pins {}
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command sdc_$command
}
proc set_input_delay {args} {
  set clock [get_name [lindex $args [expr {[lsearch $args -clock] + 1}]]]
  set index [lsearch $args -reference_pin]
  if {$index >= 0} {
    dict set ::reference_pins $clock [get_full_name [lindex $args [expr {$index + 1}]]]
  }
}
proc set_output_delay {args} {}
proc set_driving_cell {args} {}
proc set_load {args} {}
source $handoff_dir/orchid_pcl_$mode.sdc
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

# The top applies its own uncertainty.
set_clock_uncertainty 0 [all_clocks]

set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Table points
# ----------------------------------------------------------------------------

# The inputs' axis ends at the kit's max_transition and the loads' at the
# max_capacitance of the output buffers. Both transition axes hold 20 ps,
# and 4 fF lies between two loads, so that the boundary comparison reads
# the load tables between their points.
set clock_slews {10 20 40 80}
set data_slews  {5 20 60 150 320}
set loads       {0.72 2.88 11.52 92.16}
set base_slew   20
set conditions  [dict get {SS {0.63 100} FF {0.77 0}} $corner]

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set inputs  [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set data_inputs [lsearch -all -inline -not -exact $inputs clk]

set_input_transition $base_slew [all_inputs]
set_output_delay 0 -clock clk [all_outputs]

proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc port_net {name} {
  return [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
}

# Every path must start and end on a rising edge, because each arc of the
# model is written against the rising edge of clk.
proc rising_launch {end} {
  set start [[$end path] start_path]
  if {[regexp { \S+ ([v^]) \(clock} [$start tag] -> mark] && $mark ne "^"} {
    error "handoff_model: [get_full_name [$end pin]] is launched on a falling edge"
  }
}

proc rising_capture {end} {
  if {[[$end target_clk_edge] transition] ne "^"} {
    error "handoff_model: [get_full_name [$end pin]] is captured on a falling edge"
  }
}

# ----------------------------------------------------------------------------
# Checks at the inputs
# ----------------------------------------------------------------------------

# The parasitics are read after every change of the output loads, because a
# load set after read_spef is timed with the old one.
set_load [lindex $loads 0] [all_outputs]
read_spef $final_dir/6_final.spef

# Data launched at the clk edge with no delay is captured by clk or by
# ctl_clk, whose rising edges are edges of clk. Setup is then one clk period
# less the slack, and hold the negated slack.
set_input_delay 0 -clock clk [get_ports $data_inputs]

# A search from several inputs gives each endpoint its worst path only. The
# inputs are therefore searched in batches whose fanouts share no endpoint,
# so that every endpoint's path starts at the one input that reaches it.
set batches {}
foreach name $data_inputs {
  set reached [lmap pin [get_fanout -from [get_ports $name] -endpoints_only -flat -trace_arcs all] {
    get_full_name $pin
  }]
  set placed 0
  for {set index 0} {$index < [llength $batches]} {incr index} {
    lassign [lindex $batches $index] names taken
    set shared 0
    foreach pin $reached {
      if {[dict exists $taken $pin]} {
        set shared 1
        break
      }
    }
    if {$shared} continue
    foreach pin $reached {
      dict set taken $pin 1
    }
    lset batches $index [list [lappend names $name] $taken]
    set placed 1
    break
  }
  if {!$placed} {
    set taken {}
    foreach pin $reached {
      dict set taken $pin 1
    }
    lappend batches [list [list $name] $taken]
  }
}
set batches [lmap batch $batches {lindex $batch 0}]
puts "handoff_model: [llength $data_inputs] inputs in [llength $batches] batches"

set checks  {}
set through {}

# OpenSTA keeps the arrivals under ctl_clk, a generated clock, when only the
# transition at clk changes (10.4 ps stale at SS from 10 to 80 ps), so the
# arrivals are found again after every change.
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  sta::arrivals_invalid
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $data_inputs]
    set point $clock_slew,$data_slew
    foreach batch $batches {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $batch] -path_delay min_max \
                    -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set name [get_full_name [[[$end path] start_path] pin]]
          if {$name ni $batch} {
            error "handoff_model: a path from $batch starts at $name"
          }
          if {[$end is_output_delay]} {
            set output [get_full_name [$end pin]]
            if {![dict exists $through $name] || $output ni [dict get $through $name]} {
              dict lappend through $name $output
            }
            continue
          }
          if {![$end is_check]} continue
          rising_capture $end
          set slack  [ps [$end slack]]
          set setup  [expr {[$end min_max] eq "max"}]
          set margin [expr {$setup ? $period - $slack : -$slack}]
          set key    $name,[expr {$setup ? "setup" : "hold"}],$edge
          if {![dict exists $checks $key $point] || $margin > [dict get $checks $key $point]} {
            dict set checks $key $point $margin
          }
        }
      }
    }
  }
}
unset_input_delay -clock clk [get_ports $data_inputs]
set_input_transition $base_slew [all_inputs]
sta::arrivals_invalid

# ----------------------------------------------------------------------------
# Output delays by clock transition and load
# ----------------------------------------------------------------------------

# Sinks are the flops and the SRAM clock pins. The clock gates are part of
# the tree.
set sinks {}
foreach pin [concat [all_registers -clock_pins] \
               [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}

# Insertion of the block's tree at one clock transition
set tree_min {}
set tree_max {}
proc insertion {clock_slew} {
  global mode corner sinks tree_min tree_max
  set early {}
  set late  {}
  set mid   {}
  dict for {name pin} $sinks {
    set low  [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
      error "handoff_model: no clock reaches $name"
    }
    lappend early $low
    lappend late  $high
    lappend mid   [expr {($low + $high) / 2.0}]
  }
  lappend tree_min [tcl::mathfunc::min {*}$early]
  lappend tree_max [tcl::mathfunc::max {*}$late]
  puts [format "handoff_model: %s %s, clk at %s ps, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" \
          $mode $corner $clock_slew [llength $mid] [lindex $tree_min end] [lindex $tree_max end] \
          [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]]
}

# With no input delay, every arrival at an output comes from a register and
# counts from the clk edge at the pin. The resets then get their delay for
# the paths that gate the readies with no register between.
set clocked       {}
set combinational {}
foreach load $loads {
  if {$load != [lindex $loads 0]} {
    set_load $load [all_outputs]
    read_spef $final_dir/6_final.spef
  }

  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    sta::arrivals_invalid
    if {$load == [lindex $loads 0]} {
      insertion $clock_slew
    }
    foreach name $outputs {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to [get_ports $name] -path_delay min_max] {
          rising_launch $end
          set side [$end min_max]
          dict set clocked $name,$edge,$side,delay $clock_slew,$load [ps [$end data_arrival_time]]
          dict set clocked $name,$edge,$side,slew $clock_slew,$load \
            [get_property [get_ports $name] slew_${side}_$edge]
        }
      }
    }
  }
  set_input_transition $base_slew [get_ports clk]
  sta::arrivals_invalid

  dict for {name targets} $through {
    set_input_delay 0 -clock clk [get_ports $name]
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $name]
      foreach output $targets {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -from [get_ports $name] -${edge}_to [get_ports $output] \
                         -path_delay min_max] {
            set side  [$end min_max]
            set start [[$end path] start_path]
            dict set combinational $name,$output,$edge,$side,delay $data_slew,$load \
              [ps [expr {[$end data_arrival_time] - [$start arrival]}]]
            dict set combinational $name,$output,$edge,$side,slew $data_slew,$load \
              [get_property [get_ports $output] slew_${side}_$edge]
          }
        }
      }
    }
    set_input_transition $base_slew [get_ports $name]
    unset_input_delay -clock clk [get_ports $name]
  }
}

# ----------------------------------------------------------------------------
# Pin limits and loads
# ----------------------------------------------------------------------------

# An input takes the smallest max_transition of the kit pins on its net. An
# output can drive its driver's max_capacitance less the driver's own net,
# which is the load on the driver less the load set on the port.
proc check_report {type net} {
  sta::redirect_string_begin
  report_check_types -$type -net $net -verbose
  return [sta::redirect_string_end]
}

proc check_figure {text pattern} {
  if {![regexp -line "^$pattern\\s+(-?\[0-9.\]+)" $text -> value]} {
    error "handoff_model: no $pattern in\n$text"
  }
  return $value
}

# OpenSTA checks no limit on a constant net, such as an output tied low
# behind a buffer. Such an output takes its driver's limit from the kit.
proc kit_max_capacitance {master port} {
  global platform_dir corner
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    set text  [exec zcat -f $file]
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set start [string first "pin ($port)" $text $start]
    if {$start >= 0 && [regexp -start $start {max_capacitance\s*:\s*([0-9.]+)} $text -> value]} {
      return $value
    }
  }
  error "handoff_model: no max_capacitance of $master/$port in the kit"
}

set capacitance    {}
set max_transition {}
foreach name $inputs {
  set net [port_net $name]
  dict set capacitance $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  dict set max_transition $name [check_figure [check_report max_slew $net] "max slew"]
}

set port_load       [lindex $loads end]
set max_capacitance {}
foreach name $outputs {
  set net    [port_net $name]
  set report [check_report max_capacitance $net]
  set total  [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  if {[string trim $report] eq ""} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set limit  [kit_max_capacitance [get_property [$driver instance] ref_name] [get_property $driver lib_pin_name]]
    puts [format "handoff_model: %s is on a constant net, %.2f fF from the kit, %.2f fF on the net" $name $limit $total]
  } else {
    set limit [check_figure $report "max capacitance"]
    set load  [check_figure $report "capacitance"]
    if {abs($load - $total) > 0.01} {
      error "handoff_model: $name has $load fF in its check and $total fF on its net"
    }
  }
  dict set max_capacitance $name [expr {$limit - ($total - $port_load)}]
}

dict for {clock pin} $reference_pins {
  set arrival [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
  puts [format "handoff_model: %s budgets count from %s, %.1f ps" $clock $pin $arrival]
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

proc row {numbers} {
  return "\"[join [lmap number $numbers {format %.2f $number}] {, }]\""
}

# Table of figures {point value ...} over the two axes, first axis by rows
proc table_lines {label template figures first second} {
  set rows {}
  foreach x $first {
    set numbers {}
    foreach y $second {
      if {![dict exists $figures $x,$y]} {
        error "handoff_model: $label has no figure at $x, $y"
      }
      lappend numbers [dict get $figures $x,$y]
    }
    lappend rows [row $numbers]
  }
  set lines [list "$label ($template) \{"]
  set lead "  values ("
  foreach text [lrange $rows 0 end-1] {
    lappend lines "$lead$text, \\"
    set lead "          "
  }
  lappend lines "$lead[lindex $rows end]) ;" "\}"
  return $lines
}

proc indent {lines {depth 1}} {
  set space [string repeat "  " $depth]
  return [lmap line $lines {string cat $space $line}]
}

proc check_lines {name type label} {
  global checks clock_slews data_slews
  set lines {}
  foreach edge {rise fall} {
    if {[dict exists $checks $name,$label,$edge]} {
      lappend lines {*}[table_lines ${edge}_constraint check_table [dict get $checks $name,$label,$edge] \
                          $clock_slews $data_slews]
    }
  }
  if {![llength $lines]} {
    return {}
  }
  return [list "timing () \{" "  related_pin : \"clk\" ;" "  timing_type : $type ;" {*}[indent $lines] "\}"]
}

proc delay_lines {related type template figures first} {
  global loads
  set lines [list "timing () \{" "  related_pin : \"$related\" ;"]
  if {$type eq "combinational"} {
    lappend lines "  timing_sense : non_unate ;"
  }
  lappend lines "  timing_type : $type ;"
  foreach edge {rise fall} {
    if {![dict exists $figures $edge,delay]} continue
    lappend lines {*}[indent [table_lines cell_$edge $template [dict get $figures $edge,delay] $first $loads]]
    lappend lines {*}[indent [table_lines ${edge}_transition $template [dict get $figures $edge,slew] $first $loads]]
  }
  return [lappend lines "\}"]
}

# Figures of one arc and side, as {rise,delay {point value ...} ...}
proc arc_figures {figures prefix side} {
  set found {}
  foreach edge {rise fall} {
    foreach kind {delay slew} {
      if {[dict exists $figures $prefix,$edge,$side,$kind]} {
        dict set found $edge,$kind [dict get $figures $prefix,$edge,$side,$kind]
      }
    }
  }
  return $found
}

proc pin_lines {name side} {
  global capacitance max_transition max_capacitance clocked combinational through
  global clock_slews data_slews tree_min tree_max
  set lines [list "pin ($name) \{"]
  if {[dict exists $capacitance $name]} {
    lappend lines "  direction : input ;" \
      [format "  capacitance : %.3f ;" [dict get $capacitance $name]] \
      [format "  max_transition : %.2f ;" [dict get $max_transition $name]]
  } else {
    lappend lines "  direction : output ;" \
      [format "  max_capacitance : %.2f ;" [dict get $max_capacitance $name]]
  }

  # Insertion of the block's tree, flops and SRAM clock pins
  if {$name eq "clk"} {
    lappend lines "  clock : true ;"
    foreach {type values} [list max_clock_tree_path $tree_max min_clock_tree_path $tree_min] {
      lappend lines "  timing () \{" "    timing_type : $type ;" "    timing_sense : positive_unate ;" \
        "    cell_rise (tree_table) \{" "      values ([row $values]) ;" "    \}" "  \}"
    }
  }

  lappend lines {*}[indent [check_lines $name setup_rising setup]]
  lappend lines {*}[indent [check_lines $name hold_rising hold]]
  set figures [arc_figures $clocked $name $side]
  if {[dict size $figures]} {
    lappend lines {*}[indent [delay_lines clk rising_edge clock_delay_table $figures $clock_slews]]
  }
  dict for {from targets} $through {
    set figures [arc_figures $combinational $from,$name $side]
    if {$name in $targets && [dict size $figures]} {
      lappend lines {*}[indent [delay_lines $from combinational reset_delay_table $figures $data_slews]]
    }
  }
  return [lappend lines "\}"]
}

proc index_line {number values} {
  return "    index_$number (\"[join $values {, }]\") ;"
}

set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
lassign $conditions voltage temperature

# Buses by name, highest bit first
set buses   {}
set singles {}
foreach name [lsort -dictionary [concat $inputs $outputs]] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    lappend singles $name
  }
}

foreach {side timing} {min early max late} {
  set library orchid_pcl_${mode}_${corner}_$timing
  set lib_file $handoff_dir/$library.lib
  set out [open $lib_file w]
  puts $out "/* orchid_pcl $timing timing model of mode $mode at $corner, generated by"
  puts $out "   flow/handoff_model.tcl from the routed database, its SPEF and orchid_pcl_$mode.sdc."
  puts $out "   Delays are the $timing arrivals with the block's $timing OCV derate. Checks and"
  puts $out "   clock tree paths are the same in the early and late models. No uncertainty. */"
  puts $out "library ($library) \{"
  puts $out "  delay_model : table_lookup ;"
  puts $out "  time_unit : \"1ps\" ;"
  puts $out "  voltage_unit : \"1V\" ;"
  puts $out "  current_unit : \"1mA\" ;"
  puts $out "  pulling_resistance_unit : \"1kohm\" ;"
  puts $out "  leakage_power_unit : \"1pW\" ;"
  puts $out "  capacitive_load_unit (1, ff) ;"
  puts $out "  nom_process : 1 ;"
  puts $out "  nom_temperature : $temperature ;"
  puts $out "  nom_voltage : $voltage ;"
  puts $out "  voltage_map (VDD, $voltage) ;"
  puts $out "  voltage_map (VSS, 0) ;"
  foreach edge {rise fall} {
    puts $out "  input_threshold_pct_$edge : 50 ;"
    puts $out "  output_threshold_pct_$edge : 50 ;"
    puts $out "  slew_lower_threshold_pct_$edge : 10 ;"
    puts $out "  slew_upper_threshold_pct_$edge : 90 ;"
  }
  puts $out "  slew_derate_from_library : 1 ;"
  puts $out "  lu_table_template (check_table) \{"
  puts $out "    variable_1 : related_pin_transition ;"
  puts $out "    variable_2 : constrained_pin_transition ;"
  puts $out [index_line 1 $clock_slews]
  puts $out [index_line 2 $data_slews]
  puts $out "  \}"
  puts $out "  lu_table_template (clock_delay_table) \{"
  puts $out "    variable_1 : input_net_transition ;"
  puts $out "    variable_2 : total_output_net_capacitance ;"
  puts $out [index_line 1 $clock_slews]
  puts $out [index_line 2 $loads]
  puts $out "  \}"
  puts $out "  lu_table_template (reset_delay_table) \{"
  puts $out "    variable_1 : input_net_transition ;"
  puts $out "    variable_2 : total_output_net_capacitance ;"
  puts $out [index_line 1 $data_slews]
  puts $out [index_line 2 $loads]
  puts $out "  \}"
  puts $out "  lu_table_template (tree_table) \{"
  puts $out "    variable_1 : input_net_transition ;"
  puts $out [index_line 1 $clock_slews]
  puts $out "  \}"

  dict for {base indices} $buses {
    set high [tcl::mathfunc::max {*}$indices]
    set low  [tcl::mathfunc::min {*}$indices]
    puts $out "  type (${base}_bus) \{"
    puts $out "    base_type : array ;"
    puts $out "    data_type : bit ;"
    puts $out "    bit_width : [expr {$high - $low + 1}] ;"
    puts $out "    bit_from : $high ;"
    puts $out "    bit_to : $low ;"
    puts $out "    downto : true ;"
    puts $out "  \}"
  }

  puts $out "  cell (orchid_pcl) \{"
  puts $out [format "    area : %.2f ;" $area]
  puts $out "    is_macro_cell : true ;"
  puts $out "    interface_timing : true ;"
  puts $out "    dont_touch : true ;"
  puts $out "    dont_use : true ;"
  puts $out "    pg_pin (VDD) \{ voltage_name : VDD ; pg_type : primary_power ; \}"
  puts $out "    pg_pin (VSS) \{ voltage_name : VSS ; pg_type : primary_ground ; \}"
  foreach name $singles {
    puts $out [join [indent [pin_lines $name $side] 2] \n]
  }
  dict for {base indices} $buses {
    set first [lindex $indices 0]
    set direction [expr {[dict exists $capacitance "$base\[$first\]"] ? "input" : "output"}]
    puts $out "    bus ($base) \{"
    puts $out "      bus_type : ${base}_bus ;"
    puts $out "      direction : $direction ;"
    foreach index [lsort -integer -decreasing $indices] {
      puts $out [join [indent [pin_lines "$base\[$index\]" $side] 3] \n]
    }
    puts $out "    \}"
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
  puts "handoff_model: written $lib_file"
}

set clocked_outputs [llength [lsearch -all [dict keys $clocked] *,max,delay]]
set through_arcs    [llength [lsearch -all [dict keys $combinational] *,max,delay]]
puts "handoff_model: [llength $inputs] inputs, [llength $outputs] outputs, [dict size $checks] checks,\
  $clocked_outputs clock to output and $through_arcs input to output delay tables at each side"
