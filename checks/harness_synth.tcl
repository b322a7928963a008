# ----------------------------------------------------------------------------
# harness_synth.tcl
# Yosys synthesis of the boundary harness to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set work     $::env(HARNESS_BUILD)
set netlist  $::env(BLOCK_NETLIST)
set seq_lib  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set inv_lib  $work/asap7sc7p5t_INVBUF_RVT_SS.lib
set tie_lib  $work/asap7sc7p5t_SIMPLE_RVT_SS.lib

# The kit ships these libraries compressed, and Yosys reads them plain.
exec gzip -dc $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $inv_lib
exec gzip -dc $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > $tie_lib

# ----------------------------------------------------------------------------
# Block as a black box
# ----------------------------------------------------------------------------

# The routed netlist gives the block's ports exactly as the timer links them.
read_verilog -lib $netlist
read_liberty -lib $seq_lib
read_liberty -lib $tie_lib
read_liberty -lib $inv_lib
read_verilog -sv tests/cases/harness/orchid_pcl_harness.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

hierarchy -check -top orchid_pcl_harness
synth -top orchid_pcl_harness -flatten
# The harness registers take the kit's smallest flop, as a top would.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4*

# The only logic left is the inverter behind each flop's QN, so it is mapped
# directly rather than through ABC. INVx2 drives the block's inputs about as
# the BUFx2 of the port budgets does.
set inverter_map $work/inverter_map.v
set out [open $inverter_map w]
puts $out {module \$_NOT_ (input A, output Y); INVx2_ASAP7_75t_R _TECHMAP_REPLACE_ (.A(A), .Y(Y)); endmodule}
close $out
techmap -map $inverter_map
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert
stat
write_verilog -noattr -noexpr $work/orchid_pcl_harness.v
