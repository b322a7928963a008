# ----------------------------------------------------------------------------
# final.tcl
# Final database, netlist, DEF, SPEF and chain order
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/stage.tcl

set final_dir [expr {[info exists ::env(FINAL_BUILD)] ? $::env(FINAL_BUILD) : "build/final"}]
file mkdir $final_dir

read_db $build_dir/5_3_eco.odb

set block [ord::get_db_block]
report_stage_area final

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Both are written before extraction, which drops the router's patches.
write_db      $final_dir/6_final.odb
write_def     $final_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $final_dir/6_final.v

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# From a net, through buffers, inverters and the scan-out gates' data input
# only, to the scan inputs and scan_out ports that it reaches. Each result is {pin inversions}.
proc scan_targets {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] $inversions]
    } elseif {[string match INV* $master]} {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] $inversions]
    }
  }
  return $found
}

# Parity is the inversion from scan_in to the value that the flop holds: a
# flop of parity 1 holds the complement of the bit shifted in. Every SDFH
# stage inverts, because the chain runs from QN to the next SI.
set out [open $final_dir/scan_chains.txt w]
puts $out "# orchid_pcl scan chains in shift order, from scan_in\[chain\] to scan_out\[chain\]"
puts $out "# chain position instance parity"
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set position 0
  while 1 {
    set targets [scan_targets $net 0]
    if {[llength $targets] != 1} {
      error "scan: chain $chain breaks after position $position ([llength $targets] scan loads on [$net getName])"
    }
    lassign [lindex $targets 0] pin inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {[string match *dbBTerm* $pin]} {
      if {[$pin getName] ne "scan_out\[$chain\]"} {
        error "scan: chain $chain ends on [$pin getName]"
      }
      puts $out [format "%-5d %-8s %-48s %d" $chain out "scan_out\[$chain\]" $parity]
      break
    }
    set inst [$pin getInst]
    incr position
    incr stitched
    puts $out [format "%-5d %-8d %-48s %d" $chain $position [string map {\\ ""} [$inst getName]] $parity]
    set parity [expr {1 - $parity}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$position > $scan_chain_limit} {
    error "scan: chain $chain holds $position flops, over $scan_chain_limit"
  }
}
close $out

set flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$stitched != $flops} {
  error "scan: $stitched of $flops flops on the chains"
}
puts "scan: $stitched flops traced in $scan_chains chains"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 ships one set of extraction rules, so both corners read this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/6_final.spef
