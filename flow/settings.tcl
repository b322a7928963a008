# ----------------------------------------------------------------------------
# settings.tcl
# Floorplan, layer and scan targets shared by the stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization    0.52
set aspect_ratio   2.0
set outline_grid   2.16
set core_margin    2.16
set macro_halo     2.16
set macro_orients  {R0 MY}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
set mesh_layers    {M8 M9}
set pin_layers     {M4 M5}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set pin_sides {
  west  {key_*}
  east  {res_*}
  north {clk ctl_clk_en rst_n ctl_rst_n axi_*}
  south {scan_* mbist_*}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flop_pattern  SDFH*
set scan_chains        16
set scan_chain_limit   800
set scan_buffer        BUFx2_ASAP7_75t_L
set scan_out_gate      AND2x2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_gates  {u_fwd_gate.u_icg u_inv_gate.u_icg u_rule_gate.u_icg u_ctl_gate.u_icg}
set clock_leaf_gates  {u_key_in.u_gate.u_icg u_dit.u_gate.u_icg}
set clock_buffer      BUFx12_ASAP7_75t_L
set clock_wire_layer  M5

# Leaf clusters and H-tree segments are kept short enough that no leaf wire
# costs more than a buffer delay at SS.
set clock_cluster_size      16
set clock_cluster_diameter  40
set clock_buffer_distance   50
set balance_tolerance       8
set balance_buffer_limit    12

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set repair_corners    {SS FF}
set setup_margin      10
set hold_margin       15
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}
set hold_cells        {HB*xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set route_adjustment  0.25
set fill_cells        {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
