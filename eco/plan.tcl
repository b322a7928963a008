# ----------------------------------------------------------------------------
# plan.tcl
# Setup swaps and hold buffers of the margin ECO
# ----------------------------------------------------------------------------

# One session for each step, mode and corner, in the order that the
# Makefile gives. STEP is ports (func at SS), setup (SS), hold (FF) or
# recover (SS).
source eco/session.tcl

set step $::env(STEP)

# Targets in ps, 5 ps over the sign-off goals, so that the new wires and
# the reroute of the touched nets cannot take an endpoint under its goal
set setup_target 15.0
set hold_target  15.0

# Hold buffers from the smallest delay up
set hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Delay at SS of a buffer added for hold, as a multiple of its delay at FF
set slow_factor 3.0

# An input port whose net inside the block carries more wire than this, in
# fF, gets a buffer at its pin. A timing model gives the port's net as one
# lumped pin capacitance, which a top's driver sees as a slower load than
# the distributed wire: in run 13's boundary harness, every input with 4.9
# fF of port wire or more differed from the flat block by over 3 ps, and
# every input with less agreed within 3 ps.
set port_wire_limit 2.0

# Buffers at the ports, by the capacitance that they drive, in fF
set port_masters {8.0 BUFx2_ASAP7_75t_R 1e6 BUFx4f_ASAP7_75t_R}

proc slack_ps {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

proc endpoint_pin {path} {
  return [get_property $path endpoint]
}

# ----------------------------------------------------------------------------
# Setup by threshold swap
# ----------------------------------------------------------------------------

# On each path under the target, the cell with the longest delay that has a
# faster flavour (flow/eco_lib.tcl) moves to it. Hold buffers and registers
# stay as they are.
source flow/eco_lib.tcl

proc swap_setup_paths {target} {
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target]
    puts "eco: $::mode $::corner setup round $round, [llength $paths] endpoints under $target ps"
    if {![llength $paths]} break
    set changed 0
    set moved {}
    foreach path $paths {
      set best ""
      set longest 0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port] && $previous ne ""} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [$inst getMaster]
          set faster [faster_master $master]
          set delay [expr {$arrival - $previous}]
          if {![$master isSequential] && ![$master isBlock] && ![string match HB* [$master getName]]
              && $faster ne "" && $faster ne "NULL" && [$inst getName] ni $moved && $delay > $longest} {
            set best [list $inst $faster]
            set longest $delay
          }
        }
        set previous $arrival
      }
      if {$best eq ""} {
        puts [format "eco: no cell left to swap on the path to %s, %.1f ps" \
          [get_full_name [endpoint_pin $path]] [get_property $path slack]]
        continue
      }
      lassign $best inst faster
      lappend moved [$inst getName]
      puts [format "eco: swap %s %s to %s, %.1f ps on the path to %s" [$inst getName] \
        [[$inst getMaster] getName] [$faster getName] $longest [get_full_name [endpoint_pin $path]]]
      add_change [list swap [$inst getName] [$faster getName]]
      incr swapped
      incr changed
    }
    if {!$changed} break
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {
  ports {
    set index 0
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    foreach bterm [lsort -command {apply {{a b} {string compare -dictionary [$a getName] [$b getName]}}} \
                     [$block getBTerms]] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
      set port [$bterm getName]
      if {$port in $clock_ports} continue
      set net  [get_nets [[$bterm getNet] getName]]
      set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      if {$wire <= $port_wire_limit} continue
      foreach {limit master} $port_masters {
        if {$load <= $limit} break
      }
      add_change [list port $port $master eco_port_$index]
      puts [format "eco: port %s, %.2f fF of wire, %.2f fF in all, %s" $port $wire $load $master]
      incr index
    }
    puts "eco: $index input ports buffered at their pins"
  }

  setup - recover {
    set swapped [swap_setup_paths $setup_target]

    # Setup slack at SS of every register and macro input, for the hold step
    set out [open $eco_dir/setup_$mode.txt w]
    foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] \
                   -filter "direction == input"]] {
      if {[string match */clk [get_full_name $pin]]} continue
      set slack [slack_ps $pin max]
      if {$slack < 1e6} {
        puts $out [list [get_full_name $pin] [format %.1f $slack]]
      }
    }
    close $out
    puts "eco: $mode $corner $step, $swapped cells swapped to a faster flavour"
  }

  hold {
    # Worst setup slack at SS of each endpoint over every mode
    set setup_slack [dict create]
    foreach other {func mbist shift} {
      set in [open $eco_dir/setup_$other.txt]
      foreach line [split [read $in] \n] {
        if {[llength $line] != 2} continue
        lassign $line name slack
        if {![dict exists $setup_slack $name] || $slack < [dict get $setup_slack $name]} {
          dict set setup_slack $name $slack
        }
      }
      close $in
    }

    set added 0
    set index [llength [lsearch -all -index 0 [read_changes] hold]]
    # Path ends do not outlive a change of the netlist, so the endpoints
    # are taken by name first.
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_target] {
      lappend names [get_full_name [endpoint_pin $path]]
    }
    puts "eco: $mode $corner, [llength $names] endpoints under $hold_target ps of hold"
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set before [slack_ps [get_ports $name] min]
        puts [format "eco: %s is an output port, %.1f ps, left as it is" $name $before]
        continue
      }
      set before [slack_ps $pin min]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        puts [format "eco: %s is a macro pin, %.1f ps, left as it is" $name $before]
        continue
      }
      set room [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 1e6}]

      # Smallest buffer that meets the target and leaves setup its own
      set buffer eco_hold_$index
      set chosen ""
      foreach master $hold_masters {
        if {$chosen eq ""} {
          hold_buffer $pin $master $buffer
        } else {
          replace_cell [get_cells $buffer] [get_lib_cells */$master]
        }
        set after [slack_ps [get_pins $name] min]
        set slow_cost [expr {$slow_factor * ($after - $before)}]
        set chosen $master
        if {$after >= $hold_target || $room - $slow_cost < $setup_target} break
      }
      if {$room - $slow_cost < $setup_target} {
        error [format "eco: %s needs %.1f ps at SS for hold, with %.1f ps of setup slack" $name $slow_cost $room]
      }
      record_change [list hold $name $chosen $buffer]
      puts [format "eco: hold %s %s, %.1f to %.1f ps, setup %.1f ps at SS less about %.1f" \
        $name $chosen $before $after $room $slow_cost]
      incr index
      incr added
    }
    puts "eco: $mode $corner hold, $added buffers added"
  }

  default {
    error "eco: unknown step '$step'"
  }
}

report_stage_timing eco_${step}_${mode}_$corner
