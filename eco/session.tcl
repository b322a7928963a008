# ----------------------------------------------------------------------------
# session.tcl
# Timing session of the margin ECO at one mode and corner
# ----------------------------------------------------------------------------

# The session reads a routed database with its own SPEF and never writes the
# database, because extraction in the same session drops the router's
# patches. Changes made in it only serve to time the next change.
source flow/settings.tcl
set kit_corners [list $::env(CORNER)]
source flow/kit.tcl
source flow/stage.tcl
source eco/buffer.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set eco_dir   $::env(ECO_BUILD)
set changes   $eco_dir/changes.txt

read_db   $::env(DB)
read_spef $::env(SPEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Each line is 'swap instance master', 'hold pin master buffer' or 'port
# input master buffer'. A hold line puts one buffer in front of one endpoint
# pin, alone on a net of its own. A port line puts one buffer between an
# input port and all that its net drives.
proc read_changes {} {
  set lines {}
  if {[file exists $::changes]} {
    set in [open $::changes]
    foreach line [split [read $in] \n] {
      if {[llength $line] >= 3} {
        lappend lines $line
      }
    }
    close $in
  }
  return $lines
}

proc apply_change {line} {
  lassign $line kind target master name
  switch $kind {
    swap {
      [$::block findInst $target] swapMaster [[ord::get_db] findMaster $master]
    }
    hold {
      hold_buffer [get_pins $target] $master $name
    }
    port {
      port_buffer $target $master $name
    }
    default {
      error "eco: unknown change '$line'"
    }
  }
}

proc record_change {line} {
  set out [open $::changes a]
  puts $out $line
  close $out
}

proc add_change {line} {
  apply_change $line
  record_change $line
}

foreach line [read_changes] {
  apply_change $line
}
