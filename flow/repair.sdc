# ----------------------------------------------------------------------------
# repair.sdc
# Functional clocks for repair, scan enable left free
# ----------------------------------------------------------------------------

set core_period   943
set control_clock ctl_clk

source constraints/clocks.tcl
source constraints/ports.tcl

# scan_en is held by case analysis in every sign-off mode. Here it is left
# free, so that the hold of every chain hop is repaired with the functional
# paths on the same propagated tree. Its own setup at the core period is no
# path of the design, because it only changes between shift cycles at 10 ns.
set_false_path -setup -from [get_ports scan_en]

# In shift the control ports count from the clk mean, which lies ahead of
# the control registers' clock, so their hold there is tighter than against
# ctl_clk. A second, hold-only budget from clk lets repair see both.
set control_inputs [get_ports -filter "direction == input" {ctl_rst_n axi_*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $control_inputs

# Routing cost the scan and control inputs up to 24 ps of hold against the
# global-route estimate in run 05 (scan_in to the chain heads, axi_wdata to
# the control registers), because their wires from the edge are long. Their
# hold is repaired against 25 ps more than the budget.
set_input_delay {*}[at_mean_arrival clk] -min -25 -add_delay [get_ports {scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min -25 -add_delay $control_inputs
