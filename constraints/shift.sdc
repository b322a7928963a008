# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints for orchid_pcl
# ----------------------------------------------------------------------------

set core_period   10000
set control_clock clk

source constraints/clocks.tcl

# Scan enable is high for the whole shift, so every flop takes its scan
# input and every scan-out gate passes its chain. The constant goes on those
# pins, not on scan_en, because OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1. The gates' test enables stay free,
# which times them open and closed alike.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_case_analysis 1 [get_pins scan_out_gate_*/B]

source constraints/ports.tcl
