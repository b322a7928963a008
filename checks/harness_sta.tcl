# ----------------------------------------------------------------------------
# harness_sta.tcl
# Harness register slacks, flat block or Liberty model
# ----------------------------------------------------------------------------

set view    $::env(VIEW)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set work    $::env(HARNESS_BUILD)
set slacks  $work/slack_${view}_${mode}_$corner.txt

set clock_transitions {20 60}
set output_loads      {4 16}

proc give_up {reason} {
  puts "FAIL harness:$::view:$::mode:$::corner cannot run, $reason"
  exit 2
}

proc need_file {file} {
  if {$file eq "" || ![file exists $file]} {
    give_up "no file at '$file'"
  }
}

file delete $slacks
if {$mode ni {func mbist shift} || $corner ni {SS FF} || $view ni {flat model}} {
  give_up "unknown view, mode or corner"
}

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

need_file $::env(HARNESS_NETLIST)

if {$view eq "flat"} {
  need_file $::env(BLOCK_NETLIST)
  need_file $::env(BLOCK_SPEF)
  foreach master {fakeram7_256x32 fakeram_256x64 fakeram7_256x256} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_verilog $::env(BLOCK_NETLIST)
} else {
  # An early and a late model are read as the minimum and maximum library
  # of the block. A model given for both is read once.
  set late  $::env(MODEL_LATE)
  set early $::env(MODEL_EARLY)
  need_file $late
  need_file $early
  if {[file normalize $late] eq [file normalize $early]} {
    read_liberty $late
  } else {
    read_liberty -max $late
    read_liberty -min $early
  }
}

read_verilog $::env(HARNESS_NETLIST)
if {![link_design orchid_pcl_harness]} {
  give_up "the harness did not link"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period [dict get {func 943 mbist 943 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]

# The harness gate makes the AXI master's clock on the control phase. In
# shift both control gates are plain gated copies of clk.
if {$mode ne "shift"} {
  create_generated_clock -name harness_ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_ctl_gate/GCLK]
}

if {$view eq "flat" && $mode ne "shift"} {
  set control_gate [get_cells -filter "ref_name =~ ICG*" u_block/u_ctl_gate.*]
  if {[llength $control_gate] != 1} {
    give_up "no single control gate in the block"
  }
  create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $control_gate -filter "direction == output"]
}

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The model's arcs carry the block's derates already.
if {$view eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
} else {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late  -cell_delay 1.0 [get_cells u_block]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The scan enable is held at the harness register that drives it. In shift
# the flops' own scan enables and the scan-out gates are held instead,
# because the timer passes no clock through a gate whose test enable is a
# constant, and the shift model is written the same way.
set scan_enable_net    [get_nets -of_objects [get_pins u_block/scan_en]]
set scan_enable_driver [get_pins -of_objects $scan_enable_net -filter "direction == output"]

if {$mode ne "shift"} {
  set_case_analysis 0 $scan_enable_driver
} elseif {$view eq "flat"} {
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_block/*] -filter "name == SE"]
  set_case_analysis 1 [get_pins u_block/scan_out_gate_*/B]
}

if {$mode eq "mbist" && $view eq "flat"} {
  set collar_select [get_cells -filter "ref_name =~ *DF*" {u_block/u_mbist.test_sel* u_block/*.collar_sel*}]
  if {[llength $collar_select] == 0} {
    give_up "no collar select registers"
  }
  set_case_analysis 0 [get_pins -of_objects $collar_select -filter "name == QN"]
}

# The model's arcs are written against clk while the block's AXI registers
# run on the control clock, so the model takes the multicycle paths that
# the integration notes give a top. Inputs move the capture edge and
# outputs the launch edge.
set control_inputs  [get_pins -filter "direction == input"  {u_block/axi_* u_block/ctl_rst_n}]
set control_outputs [get_pins -filter "direction == output" u_block/axi_*]

if {$view eq "model" && $mode ne "shift"} {
  set_multicycle_path 2 -setup -end   -from [get_clocks harness_ctl_clk] -to $control_inputs
  set_multicycle_path 1 -hold  -end   -from [get_clocks harness_ctl_clk] -to $control_inputs
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -through $control_outputs -to [get_clocks harness_ctl_clk]
  set_multicycle_path 1 -hold  -start -from [get_clocks clk] -through $control_outputs -to [get_clocks harness_ctl_clk]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timer drops the SPEF network of a port net once the net has a pin
# outside the block, so every port net of the block's SPEF is written again
# as the harness net. The port node becomes the harness pin that meets it
# (the driver of an input, the register of an output, the port for clk),
# other harness pins join that node through 0.001 ohm, and coupling goes
# to ground.
if {$view eq "flat"} {
  read_spef -path u_block $::env(BLOCK_SPEF)

  set port_nets {}
  foreach pin [get_pins u_block/*] {
    set net [get_nets -of_objects $pin]
    set harness_pins {}
    foreach net_pin [get_pins -of_objects $net] {
      set name [get_full_name $net_pin]
      if {[string match u_block/* $name]} continue
      set pin_direction [expr {[get_property $net_pin direction] eq "output" ? "O" : "I"}]
      set entry [list "*I [string map {/ :} $name] $pin_direction" [string map {/ :} $name]]
      if {$pin_direction eq "O"} {
        set harness_pins [linsert $harness_pins 0 $entry]
      } else {
        lappend harness_pins $entry
      }
    }
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1} {
      set harness_pins [linsert $harness_pins 0 [list "*P [get_full_name $port] I" [get_full_name $port]]]
    }
    if {[llength $harness_pins] == 0} {
      give_up "no harness pin on the net of [get_full_name $pin]"
    }
    dict set port_nets [get_name $pin] [list [get_full_name $net] $harness_pins]
  }

  set in [open $::env(BLOCK_SPEF)]
  set header {}
  set port_sections {}

  # Header and units as in the block's own file
  while {[gets $in line] >= 0 && $line ne "*NAME_MAP"} {
    if {[string match {\*DESIGN *} $line]} {
      set line {*DESIGN "orchid_pcl_harness"}
    }
    lappend header $line
  }

  proc add_cap {node value} {
    upvar caps caps
    if {[dict exists $caps $node]} {
      set value [expr {[dict get $caps $node] + $value}]
    }
    dict set caps $node $value
  }

  set names {}
  set section ""
  set written 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section [list $line]
      continue
    }
    if {$section eq ""} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
      }
      continue
    }
    lappend section $line
    if {$line ne "*END"} continue

    # Port nets only
    set port ""
    foreach entry $section {
      if {[regexp {^\*P (\S+) [IO]} $entry -> port]} break
    }
    if {$port eq "" || ![dict exists $port_nets $port]} {
      set section ""
      continue
    }
    lassign [dict get $port_nets $port] net_name harness_pins
    set anchor [lindex $harness_pins 0 1]

    # Ground and coupling capacitance, then resistors. A coupling capacitor
    # goes to ground at whichever of its nodes lies on this net.
    set ground {}
    set coupling {}
    set resistors {}
    set own_nodes [list $port]
    set part ""
    foreach entry [lrange $section 1 end-1] {
      if {$entry in {*CONN *CAP *RES}} {
        set part $entry
        continue
      }
      set fields [split [string trim $entry]]
      switch -- $part {
        *CONN {
          lappend own_nodes [lindex $fields 1]
        }
        *CAP {
          if {[llength $fields] == 3} {
            lappend ground [lrange $fields 1 2]
            lappend own_nodes [lindex $fields 1]
          } else {
            lappend coupling [lrange $fields 1 3]
          }
        }
        *RES {
          lappend resistors [lrange $fields 1 3]
          lappend own_nodes {*}[lrange $fields 1 2]
        }
      }
    }
    set caps {}
    foreach capacitor $ground {
      add_cap {*}$capacitor
    }
    foreach capacitor $coupling {
      lassign $capacitor first second value
      add_cap [expr {$first in $own_nodes ? $first : $second}] $value
    }

    # Node names in the harness. A port net can carry nodes named after
    # another net of the same wire, so every node that is no cell pin of
    # the connection list takes the harness net's name.
    set cell_pins [lmap entry $section {
      if {![regexp {^\*I (\S+) } $entry -> pin]} continue
      set pin
    }]
    set rename {}
    set node_count 0
    foreach node [lsort -unique [concat [dict keys $caps] {*}[lmap r $resistors {lrange $r 0 1}]]] {
      if {$node eq $port} {
        dict set rename $node $anchor
      } elseif {![regexp {^\*(\d+):(\S+)$} $node -> key suffix]} {
        give_up "unparsed node $node in the SPEF net of $port"
      } elseif {$node in $cell_pins} {
        dict set rename $node u_block/[dict get $names *$key]:$suffix
      } else {
        dict set rename $node $net_name:[incr node_count]
      }
    }

    set block_pins [lmap entry $section {
      if {![regexp {^\*I (\S+) ([IO])} $entry -> pin pin_direction]} continue
      format "*I %s %s" [dict get $rename $pin] $pin_direction
    }]
    # Resistors and the harness pins that join the port node
    set resistor_lines {}
    set count 0
    foreach resistor $resistors {
      lassign $resistor first second value
      lappend resistor_lines "[incr count] [dict get $rename $first] [dict get $rename $second] $value"
    }
    foreach entry [lrange $harness_pins 1 end] {
      lappend resistor_lines "[incr count] $anchor [lindex $entry 1] 0.001"
    }
    set renamed_caps {}
    dict for {node value} $caps {
      dict set renamed_caps [dict get $rename $node] $value
    }
    set is_output [regexp {^\*I \S+ I$} [lindex $harness_pins 0 0]]
    set conn [concat [lmap entry $harness_pins {lindex $entry 0}] $block_pins]
    lappend port_sections [list $net_name $conn $renamed_caps $resistor_lines $anchor $is_output]
    incr written
    set section ""
  }
  close $in

  if {$written != [dict size $port_nets]} {
    give_up "$written of [dict size $port_nets] port nets found in the SPEF"
  }
}

# A load on a net would make the timer drop the net's parasitics, so in the
# flat view the output load is a capacitance at the harness register's pin
# in a port file of its own for each load. Loads are in fF.
proc write_port_spef {file load} {
  set out [open $file w]
  puts $out [join $::header \n]
  foreach section $::port_sections {
    lassign $section net_name conn caps resistor_lines anchor is_output
    if {$is_output} {
      set pin_cap [expr {[dict exists $caps $anchor] ? [dict get $caps $anchor] : 0.0}]
      dict set caps $anchor [expr {$pin_cap + $load * 1e-3}]
    }
    set total [expr [join [dict values $caps] +]]
    puts $out "*D_NET $net_name $total\n*CONN\n[join $conn \n]\n*CAP"
    set count 0
    dict for {node value} $caps {
      puts $out "[incr count] $node $value"
    }
    puts $out "*RES\n[join $resistor_lines \n]\n*END\n"
  }
  close $out
}

# ----------------------------------------------------------------------------
# Harness registers
# ----------------------------------------------------------------------------

# Each register is named by the block pin it launches to or captures from.
# A launch register drives its pin through one inverter. The inverter's
# output or the capture register's data pin tells whether the port net is
# held constant, because the block's hierarchical pin carries no value.
set registers {}
foreach pin [get_pins u_block/*] {
  set name [get_name $pin]
  if {$name eq "clk"} continue
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    set inverter [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set register_pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == input"]] \
      -filter "direction == output"]
    lappend registers [list in $name $register_pin [get_pins -of_objects $inverter -filter "direction == output"]]
  } else {
    set register_pin [get_pins -of_objects $net -filter "direction == input && name == D"]
    lappend registers [list out $name $register_pin $register_pin]
    lappend load_nets $net
  }
}
foreach register $registers {
  if {[llength [lindex $register 2]] != 1} {
    give_up "no single harness register at [lindex $register 1]"
  }
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

# A register's slack is that of its worst path, searched through the launch
# register's output or to the capture register's data pin. The slack
# property of a pin is not used, because OpenSTA finds it from required
# times that can carry the reconvergence credit of the block's own launches,
# which made it up to 60 ps optimistic in the flat view.
proc worst_slack {ends} {
  set worst ""
  foreach end $ends {
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq "" || abs($worst) > 1e9} {
    return unconstrained
  }
  return [format %.2f $worst]
}

# A launch register's paths that pass the block to a capture register are
# written on a row of their own (through), so that they cannot hide the
# input's own check. Eight paths of each group leave room for the few
# capture registers ahead of the first path that ends in the block.
set capture_pins {}
foreach register $registers {
  if {[lindex $register 0] eq "out"} {
    dict set capture_pins [get_full_name [lindex $register 2]] [lindex $register 2]
  }
}
set path_count 8

proc input_slack {name pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count $::path_count -endpoint_path_count 1]
  set block_ends [lmap end $ends {
    if {[dict exists $::capture_pins [get_full_name [$end pin]]]} continue
    set end
  }]
  if {[llength $block_ends] == 0 && [llength $ends] >= $::path_count} {
    give_up "no path of $name ends in the block among its $::path_count worst"
  }
  return [worst_slack $block_ends]
}

proc through_slack {pin side} {
  return [worst_slack [find_timing_paths -through $pin -to [dict values $::capture_pins] -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1]]
}

# A capture register keeps the paths launched in the block, because the
# through rows hold those launched in the harness. The worst 64 paths leave
# room for the through paths ahead of the first launch in the block.
set launch_count 64

proc output_slack {name pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count $::launch_count \
              -endpoint_path_count $::launch_count]
  set block_ends [lmap end $ends {
    if {![string match u_block/* [get_full_name [[[$end path] start_path] pin]]]} continue
    set end
  }]
  if {[llength $block_ends] == 0 && [llength $ends] >= $::launch_count} {
    give_up "no path to $name starts in the block among its $::launch_count worst"
  }
  return [worst_slack $block_ends]
}

set out [open $slacks.part w]
set through_registers {}
set through_found 0
foreach transition $clock_transitions {
  foreach load $output_loads {
    set_input_transition $transition [get_ports clk]
    # Arrivals under a generated clock are kept when only the transition at
    # clk changes, so they are found again.
    sta::arrivals_invalid
    if {$view eq "flat"} {
      write_port_spef $work/ports_${mode}_${corner}_$load.spef $load
      read_spef $work/ports_${mode}_${corner}_$load.spef
    } else {
      set_load $load $load_nets
    }

    # Inputs with a path through the block, found once
    if {!$through_found} {
      set through_found 1
      foreach register $registers {
        lassign $register direction name pin
        if {$direction eq "in" && ([through_slack $pin max] ne "unconstrained" || [through_slack $pin min] ne "unconstrained")} {
          lappend through_registers $name
        }
      }
    }

    foreach register $registers {
      lassign $register direction name pin port_pin
      set rows {}
      if {$direction eq "in"} {
        lappend rows in [list [input_slack $name $pin max] [input_slack $name $pin min]]
        if {$name in $through_registers} {
          lappend rows through [list [through_slack $pin max] [through_slack $pin min]]
        }
      } else {
        lappend rows out [list [output_slack $name $pin max] [output_slack $name $pin min]]
      }
      # An untimed check at a block pin held constant is written as such, so
      # that the comparison can tell it from a register that lost its clock.
      foreach {row figures} $rows {
        if {[sta::pin_sim_logic_value $port_pin] in {0 1}} {
          set figures [lmap figure $figures {string map {unconstrained constant} $figure}]
        }
        puts $out [format "%-3s %-3s %-5s %-7s %-15s %-10s %-10s" $transition $load $mode $row $name {*}$figures]
      }
    }
  }
}
close $out
file rename -force $slacks.part $slacks

puts "harness:$view:$mode:$corner [llength $registers] registers, [llength $through_registers] with a path through the block,\
  [llength $clock_transitions] clock transitions, [llength $output_loads] loads"
