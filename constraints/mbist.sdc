# ----------------------------------------------------------------------------
# mbist.sdc
# MBIST mode constraints for orchid_pcl
# ----------------------------------------------------------------------------

set core_period   943
set control_clock ctl_clk

source constraints/clocks.tcl

# Scan shift is off while March C- runs at core clock.
set_case_analysis 0 [get_ports scan_en]

# The collar select and its copy beside each macro hold every SRAM input on
# its test side for the whole run, so the functional paths into the SRAMs are
# not timed in this mode. Each register drives the complement of its stored
# value on QN, so a select of 1 is a 0 there.
set collar_select [get_cells -filter "ref_name =~ *DF*" {u_mbist.test_sel* *.collar_sel*}]
set_case_analysis 0 [get_pins -of_objects $collar_select -filter "name == QN"]

source constraints/ports.tcl
