# ----------------------------------------------------------------------------
# scan.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Serpentine over horizontal bands, from the south band up or from the north
# band down. The band count balances the run along x against the jitter in y.
proc serpentine {flops upward} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width  [expr {max(1000, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set bands  [expr {max(1, round(sqrt([llength $flops] * double($height) / (3.0 * $width))))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {min($bands - 1, int(($y - $bottom) * $bands / double($height)))}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap flop $keyed {lindex $flop 2}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] $inst]
  }
}
set flop_count [llength $flops]
set longest    [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$longest > $scan_chain_limit} {
  error "scan: $flop_count flops need chains of $longest, over the limit of $scan_chain_limit"
}

# ----------------------------------------------------------------------------
# Strips and chain order
# ----------------------------------------------------------------------------

# The block is cut into upright strips of equal flop count from west to
# east. Each chain runs north through the west half of its strip and back
# south through the east half, so both ends come back to the south edge
# where the scan pins are. Chains take strips in the order of their pins.
set pin_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend pin_order [list [expr {([port_x "scan_in\[$chain\]"] + [port_x "scan_out\[$chain\]"]) / 2}] $chain]
}
set pin_order [lsort -integer -index 0 $pin_order]

set flops  [lsort -integer -index 0 $flops]
set chains [dict create]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set first [expr {$strip * $flop_count / $scan_chains}]
  set last  [expr {($strip + 1) * $flop_count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set middle  [expr {[llength $members] / 2}]
  set west [lrange $members 0 [expr {$middle - 1}]]
  set east [lrange $members $middle end]

  set chain [lindex $pin_order $strip 1]
  if {[port_x "scan_in\[$chain\]"] <= [port_x "scan_out\[$chain\]"]} {
    dict set chains $chain [concat [serpentine $west 1] [serpentine $east 0]]
  } else {
    dict set chains $chain [concat [serpentine $east 1] [serpentine $west 0]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The design has no synchroniser to keep off the chain ends. Every gate
# is open in shift and every flop then sees the same clk edge, so chains
# cross clock domains without a lockup latch. Hold on each hop is repaired
# after the clock tree.
set buffer_master [$db findMaster $scan_buffer]
set scan_out_gate_master [$db findMaster $scan_out_gate]
# The scan-out gates take scan_en where the scan flops do, behind its port
# buffer.
set scan_enable_loads [[[lindex [dict get $chains 0] 0] findITerm SE] getNet]
if {$scan_enable_loads eq "NULL" || [llength [$scan_enable_loads getBTerms]]} {
  error "scan: the scan flops' SE pins are not behind the scan_en port buffer"
}
set report [open $build_dir/reports/scan_stitch.txt w]
puts $report [format "%-6s %6s %9s %8s" chain flops wire_um domains]

dict for {chain members} $chains {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous  $input_net
  set wire      0
  set domains   0
  set last_clock ""
  set last_place ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      $output connect $net
    }
    set previous [$output getNet]

    set place [centre $inst]
    if {$last_place ne ""} {
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr domains
    }
    set last_clock $clock
  }

  # scan_out is tied low in the RTL and already has a port buffer, whose
  # input moves from the tie cell to the scan-out gate: an AND of the last
  # flop with scan_en, beside the buffer, so that scan_out is low outside
  # shift and known after reset in functional and MBIST modes, where the
  # last flop may hold data without a reset.
  set port_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_loads
  [$gate findITerm Y] connect $gated
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $gated
  lassign [$port_buffer getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # scan_in gets a port buffer of its own beside the pin.
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set first_input [[lindex $members 0] findITerm SI]
  $first_input disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  $first_input connect $buffered
  set core [$block getCoreArea]
  $buffer setLocation [port_x "scan_in\[$chain\]"] [expr {[$core yMin] + 270}]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %6d %9.0f %8d" $chain [llength $members] [expr {$wire / double($dbu)}] $domains]
}
close $report

# ----------------------------------------------------------------------------
# Unloaded tie cells
# ----------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set loaded 1
    } else {
      odb::dbNet_destroy $net
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: $flop_count flops in $scan_chains chains of at most $longest, $removed tie cells removed"
