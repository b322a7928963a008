# ----------------------------------------------------------------------------
# cts.tcl
# Clock gates, clock tree and timing repair
# ----------------------------------------------------------------------------

# The tree and setup repair are done at the slow corner alone, because a
# generated clock mixes the corners' latencies when both are loaded. Hold at
# the fast corner is repaired in a session of its own.
source flow/settings.tcl
set kit_corners [lindex $repair_corners 0]
source flow/kit.tcl
source flow/stage.tcl

read_db $build_dir/3_place.odb
read_sdc flow/cts.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while M5, which carries
# most of the tree, has 19.
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

proc row_point {width x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box  [$row getBBox]
    set near [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($near - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

proc move_gate {inst x y} {
  lassign [row_point [[$inst getMaster] getWidth] $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The root gates stand at the clock entry. The entry lies over the first
# rule macro, so they land in the channel west of it, at its north end.
set entry [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
foreach name $clock_root_gates {
  move_gate [$block findInst $name] [$entry xMin] [$entry yMin]
}

# Leaf gates stand at the centre of their own registers and SRAM.
foreach name $clock_leaf_gates {
  set gate [$block findInst $name]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr sinks
  }
  move_gate $gate [expr {$x / $sinks}] [expr {$y / $sinks}]
}

detailed_placement
foreach name [concat $clock_root_gates $clock_leaf_gates] {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "clock gate %-24s at %7.2f %7.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off before the tree is built and
# hung on the register tree of their own clock afterwards.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Non-default rules on the tree stop repair_timing later (ODB-0445). With
# the macros as obstructions, the builder pushed tree buffers of the rule
# tree out to the channels and left leaf wires of over 100 um. Without
# them, the buffers are legalised to the nearest row, and 99% of the sinks
# fell within 42 ps of each other, against 95 ps.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -balance_levels \
  -no_obstruction_aware -repair_clock_nets -apply_ndr none

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$inst getMaster] isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Register clock pins and clock buffer inputs among the loads of a net.
proc net_loads {net} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers $iterm
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    }
  }
  return [list $registers $buffers]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stray registers
# ----------------------------------------------------------------------------

# Below a clock gate, the builder hangs a few registers on a net that also
# drives clock buffers, so that they sit one or more buffer levels above
# their siblings. In run 14 a rule register on a level-5 net reached its
# clock pin 20 ps ahead of every other register of the block, and a control
# register on the root net of ctl_clk 46 ps ahead of its leaf registers.
# Each such register moves to the nearest net whose loads are registers
# alone, so that every register below a gate sits at leaf depth.
set strays 0
foreach name [concat $clock_root_gates $clock_leaf_gates] {
  set root [[[$block findInst $name] findITerm GCLK] getNet]
  set pure {}
  set mixed {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lassign [net_loads $net] registers buffers
    foreach iterm $buffers {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
    if {[llength $registers] && [llength $buffers]} {
      lappend mixed $net
    } elseif {[llength $registers]} {
      lappend pure $net
    }
  }
  if {![llength $pure]} continue
  set sites {}
  foreach net $pure {
    lappend sites [list $net {*}[driver_location $net]]
  }
  foreach net $mixed {
    foreach iterm [lindex [net_loads $net] 0] {
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach site $sites {
        lassign $site leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      lassign $best distance leaf
      $iterm disconnect
      $iterm connect $leaf
      puts [format "stray register %-48s from %-44s to %-44s %6.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$leaf getName] [expr {$distance / double($dbu)}]]
      incr strays
    }
  }
}
puts "stray registers moved to leaf nets: $strays"

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own at its clock pin, fed from the
# net one level above the leaf net that comes nearest the pin, so that it
# stands at the depth of the leaf buffers. The SRAM clock pin (25 fF) is
# the load of a whole leaf cluster on one point: in run 14, buffers that
# stood beside their sibling leaf buffer, 29 to 39 um from the pin, brought
# four SRAM clock pins 37 to 39 ps after the median register, while those
# at the pin arrived within the registers' spread. At the pin, the long
# wire lies ahead of the buffer, where it carries only the buffer's input.
set clock_master [[ord::get_db] findMaster $clock_buffer]
set index 0
dict for {name clock} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets [$block findNet $clock]] {
    foreach iterm [$leaf getITerms] {
      lassign [$iterm getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
  }
  set leaf [lindex $best 1]
  set parent $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $clock_master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [row_point [$clock_master getWidth] $x $y] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set reach [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  puts [format "sram clock %-44s from %-40s %6.1f um to the pin" $name [$parent getName] [expr {$reach / double($dbu)}]]
  incr index
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The ungated branch has few registers, so the builder drives them from its
# upper levels without leaf clusters, and a wire of 40 to 75 um to a
# register reached 84 ps of clock-pin slew at TT (run 04, limit 60).
# Registers beyond far_sink_reach of such a buffer move, in groups of that
# radius, to a copy of the buffer fed from the same net and placed at the
# group's centre. Leaf clusters already keep their registers near.
set far_sink_reach 20.0
set clock_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]
      && [string match BUF* [[$inst getMaster] getName]]} {
    lappend clock_buffers $inst
  }
}

set index 0
foreach driver $clock_buffers {
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_sink_reach * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }

  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_sink_reach * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set buffer [odb::dbInst_create $block $clock_master far_clock_buffer_$index]
    set net    [odb::dbNet_create $block far_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    lassign [row_point [$clock_master getWidth] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "far sinks: %2d registers from %-32s to far_clock_buffer_%d" $count [$driver getName] $index]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder pads the shallow branches with delay buffers ahead of
# their gate, from its own wire estimate. That left the ungated registers
# 35 ps early and the key and control branches late. Every branch is held
# to the mean arrival over all sinks: a late branch loses delay buffers and
# an early one gets clock buffers ahead of its input, one at a time.
proc branch_chain {iterm} {
  set chain {}
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Mean late arrival and count of the sinks below a gate or buffer output.
proc branch_mean {pin} {
  set sum 0.0
  set count 0
  set pending [get_nets -of_objects [get_pins $pin]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend pending {*}[get_nets -quiet -of_objects $output]
        continue
      }
      set arrival [get_property $load arrival_max_rise]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc bypass {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set branches [dict create]
foreach name [concat $clock_root_gates $clock_leaf_gates] {
  dict set branches $name/GCLK [[$block findInst $name] findITerm CLK]
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    dict set branches [$inst getName]/Y [$inst findITerm A]
  }
}

# Branches are measured on legal places, because legalising the tree
# buffers moves some of them by tens of microns.
detailed_placement
estimate_parasitics -placement
set total 0.0
set sinks 0
dict for {pin iterm} $branches {
  lassign [branch_mean $pin] mean count
  set total [expr {$total + $mean * $count}]
  incr sinks $count
  puts [format "branch %-26s mean %6.1f ps, %5d sinks, %2d delay buffers" $pin $mean $count \
    [llength [branch_chain $iterm]]]
}
set target [expr {$total / $sinks}]
puts [format "branch target %6.1f ps" $target]

# Late branches
dict for {pin iterm} $branches {
  set chain [branch_chain $iterm]
  if {![llength $chain]} continue
  set mean  [lindex [branch_mean $pin] 0]
  set first [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
  set last  [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set step  [expr {($last - $first) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, int(($mean - $target) / $step + 0.5)))}]
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    bypass $inst
  }
  puts [format "branch %-26s %2d delay buffers removed" $pin $count]
}
estimate_parasitics -placement

# Early branches
set index 0
dict for {pin iterm} $branches {
  set added 0
  while {$added < $balance_buffer_limit} {
    set before [lindex [branch_mean $pin] 0]
    if {$before >= $target - $balance_tolerance} break
    set input [$iterm getNet]
    set buffer [odb::dbInst_create $block $clock_master balance_buffer_$index]
    set net    [odb::dbNet_create $block balance_clock_$index]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    lassign [row_point [$clock_master getWidth] $x $y] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set iterm [$buffer findITerm A]
    estimate_parasitics -placement
    set after [lindex [branch_mean $pin] 0]
    if {$after > $target + $balance_tolerance} {
      bypass $buffer
      estimate_parasitics -placement
      break
    }
    incr index
    incr added
  }
  puts [format "branch %-26s %2d balance buffers added, mean %6.1f ps" $pin $added [lindex [branch_mean $pin] 0]]
}

detailed_placement
estimate_parasitics -placement
report_stage_clock cts_tree

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc flow/repair.sdc
estimate_parasitics -placement
report_stage_timing cts_before_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set kept [keep_gate_enables [concat $clock_root_gates $clock_leaf_gates]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
unset_dont_touch $kept

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_clock cts
report_stage_timing cts
report_stage_area cts

write_db $build_dir/4_1_cts.odb
