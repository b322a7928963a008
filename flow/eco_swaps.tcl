# ----------------------------------------------------------------------------
# eco_swaps.tcl
# Threshold swaps of the ECO, applied to the loaded database
# ----------------------------------------------------------------------------

# Each line is 'instance master', with 'slew' after it where the swap mends a
# slew miss; the hold sessions leave those cells as they are.

if {[file exists $swaps]} {
  set in [open $swaps]
  foreach line [split [read $in] \n] {
    if {[llength $line] < 2} continue
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $in
}
