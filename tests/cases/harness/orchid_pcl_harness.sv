// ----------------------------------------------------------------------------
// orchid_pcl_harness.sv
// Port registers around one orchid_pcl for boundary timing
// ----------------------------------------------------------------------------

// Every port bit of the block, clk aside, has one register of its own in the
// harness, and the harness ports carry the same names as the block's.
// ctl_phase enables the harness's own control clock gate.

module orchid_pcl_harness (
  input  logic         clk,
  input  logic         ctl_phase,
  input  logic         ctl_clk_en,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [103:0] key_data,
  input  logic [15:0]  key_tag,

  output logic         res_valid,
  output logic [15:0]  res_tag,
  output logic         res_hit,
  output logic [15:0]  res_action,
  output logic [11:0]  res_index,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // --------------------------------------------------------------------------
  // Control clock
  // --------------------------------------------------------------------------

  // The AXI master runs on the control clock phase, as the integration notes
  // ask of a top, so its registers sit behind a gate of their own. The gate
  // takes its enable from a register and port of its own, so that the
  // register on ctl_clk_en is timed against the block alone.
  logic ctl_clk_en_q;
  logic ctl_phase_q;
  logic ctl_clk;

  always_ff @(posedge clk) ctl_clk_en_q <= ctl_clk_en;
  always_ff @(posedge clk) ctl_phase_q  <= ctl_phase;

  ICGx4_ASAP7_75t_R u_ctl_gate (
    .CLK  (clk),
    .ENA  (ctl_phase_q),
    .SE   (1'b0),
    .GCLK (ctl_clk)
  );

  // --------------------------------------------------------------------------
  // Registers on the core clock
  // --------------------------------------------------------------------------

  logic         rst_n_q;
  logic         key_valid_q;
  logic [103:0] key_data_q;
  logic [15:0]  key_tag_q;
  logic         scan_en_q;
  logic [15:0]  scan_in_q;
  logic         mbist_start_q;

  logic         key_ready_d;
  logic         res_valid_d;
  logic [15:0]  res_tag_d;
  logic         res_hit_d;
  logic [15:0]  res_action_d;
  logic [11:0]  res_index_d;
  logic [15:0]  scan_out_d;
  logic         mbist_done_d;
  logic         mbist_fail_d;

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    key_valid_q   <= key_valid;
    key_data_q    <= key_data;
    key_tag_q     <= key_tag;
    scan_en_q     <= scan_en;
    scan_in_q     <= scan_in;
    mbist_start_q <= mbist_start;

    key_ready     <= key_ready_d;
    res_valid     <= res_valid_d;
    res_tag       <= res_tag_d;
    res_hit       <= res_hit_d;
    res_action    <= res_action_d;
    res_index     <= res_index_d;
    scan_out      <= scan_out_d;
    mbist_done    <= mbist_done_d;
    mbist_fail    <= mbist_fail_d;
  end

  // --------------------------------------------------------------------------
  // Registers on the control clock
  // --------------------------------------------------------------------------

  logic         ctl_rst_n_q;
  logic         axi_awvalid_q;
  logic [7:0]   axi_awaddr_q;
  logic         axi_wvalid_q;
  logic [31:0]  axi_wdata_q;
  logic [3:0]   axi_wstrb_q;
  logic         axi_bready_q;
  logic         axi_arvalid_q;
  logic [7:0]   axi_araddr_q;
  logic         axi_rready_q;

  logic         axi_awready_d;
  logic         axi_wready_d;
  logic         axi_bvalid_d;
  logic [1:0]   axi_bresp_d;
  logic         axi_arready_d;
  logic         axi_rvalid_d;
  logic [31:0]  axi_rdata_d;
  logic [1:0]   axi_rresp_d;

  always_ff @(posedge ctl_clk) begin
    ctl_rst_n_q   <= ctl_rst_n;
    axi_awvalid_q <= axi_awvalid;
    axi_awaddr_q  <= axi_awaddr;
    axi_wvalid_q  <= axi_wvalid;
    axi_wdata_q   <= axi_wdata;
    axi_wstrb_q   <= axi_wstrb;
    axi_bready_q  <= axi_bready;
    axi_arvalid_q <= axi_arvalid;
    axi_araddr_q  <= axi_araddr;
    axi_rready_q  <= axi_rready;

    axi_awready   <= axi_awready_d;
    axi_wready    <= axi_wready_d;
    axi_bvalid    <= axi_bvalid_d;
    axi_bresp     <= axi_bresp_d;
    axi_arready   <= axi_arready_d;
    axi_rvalid    <= axi_rvalid_d;
    axi_rdata     <= axi_rdata_d;
    axi_rresp     <= axi_rresp_d;
  end

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  orchid_pcl u_block (
    .clk         (clk),
    .ctl_clk_en  (ctl_clk_en_q),
    .rst_n       (rst_n_q),
    .ctl_rst_n   (ctl_rst_n_q),
    .key_valid   (key_valid_q),
    .key_ready   (key_ready_d),
    .key_data    (key_data_q),
    .key_tag     (key_tag_q),
    .res_valid   (res_valid_d),
    .res_tag     (res_tag_d),
    .res_hit     (res_hit_d),
    .res_action  (res_action_d),
    .res_index   (res_index_d),
    .axi_awvalid (axi_awvalid_q),
    .axi_awready (axi_awready_d),
    .axi_awaddr  (axi_awaddr_q),
    .axi_wvalid  (axi_wvalid_q),
    .axi_wready  (axi_wready_d),
    .axi_wdata   (axi_wdata_q),
    .axi_wstrb   (axi_wstrb_q),
    .axi_bvalid  (axi_bvalid_d),
    .axi_bready  (axi_bready_q),
    .axi_bresp   (axi_bresp_d),
    .axi_arvalid (axi_arvalid_q),
    .axi_arready (axi_arready_d),
    .axi_araddr  (axi_araddr_q),
    .axi_rvalid  (axi_rvalid_d),
    .axi_rready  (axi_rready_q),
    .axi_rdata   (axi_rdata_d),
    .axi_rresp   (axi_rresp_d),
    .scan_en     (scan_en_q),
    .scan_in     (scan_in_q),
    .scan_out    (scan_out_d),
    .mbist_start (mbist_start_q),
    .mbist_done  (mbist_done_d),
    .mbist_fail  (mbist_fail_d)
  );

endmodule
