// ----------------------------------------------------------------------------
// orchid_pcl.sv
// Orchid-PCL packet classification block
// ----------------------------------------------------------------------------

module orchid_pcl
  import pcl_pkg::*;
(
  // Clocks and resets
  input  logic             clk,
  input  logic             ctl_clk_en,
  input  logic             rst_n,
  input  logic             ctl_rst_n,

  // Key link
  input  logic             key_valid,
  output logic             key_ready,
  input  logic [KEY_W-1:0] key_data,
  input  logic [TAG_W-1:0] key_tag,

  // Result link
  output logic             res_valid,
  output logic [TAG_W-1:0] res_tag,
  output logic             res_hit,
  output logic [15:0]      res_action,
  output logic [11:0]      res_index,

  // AXI4-Lite
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [7:0]       axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [7:0]       axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // Scan and MBIST
  input  logic             scan_en,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out,
  input  logic             mbist_start,
  output logic             mbist_done,
  output logic             mbist_fail
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic              ctl_clk;
  logic              fwd_clk;
  logic              inv_clk;
  logic              rule_clk;
  logic              key_clk;
  logic              fwd_clk_en;
  logic              inv_clk_en;
  logic              rule_clk_en;
  logic              core_rst_q;

  logic [255:0]      stage_data;
  logic [4:0]        upd_target;
  logic [7:0]        upd_addr;
  logic              commit_req;
  logic              commit_ack;
  logic              core_reset;
  logic              inject;
  logic              upd_inflight;
  logic              bubble_done;
  logic              lookup_set;
  logic              lookup_clr;
  logic              lookup_en;

  logic              mbist_req;
  logic              mbist_busy;
  logic              test_sel;
  logic              test_sel_next;
  logic [7:0]        test_addr;
  logic              test_ce;
  logic              test_we;
  logic              test_data;
  logic              test_cmp;
  logic              test_expect;
  logic              test_clear;
  logic [MACROS-1:0] fail_flags;
  logic              pipe_empty;

  logic [7:0]        dit_addr;
  logic              dit_ce;
  logic              dit_we;
  key_slot_t         key_slot;
  logic              root_valid;
  logic              dit_active;
  tree_slot_t        feed;
  tree_slot_t        feed_q;

  tree_slot_t        fwd_in      [TREE_STAGES];
  tree_slot_t        fwd_in_q    [TREE_STAGES];
  tree_slot_t        fwd_out     [TREE_STAGES];
  tree_slot_t        fwd_out_q   [TREE_STAGES];
  tree_slot_t        inv_in      [TREE_STAGES];
  tree_slot_t        inv_in_q    [TREE_STAGES];
  tree_slot_t        inv_out     [TREE_STAGES];
  tree_slot_t        inv_out_q   [TREE_STAGES];
  logic [TREE_STAGES-1:0] fwd_active;
  logic [TREE_STAGES-1:0] inv_active;
  tree_slot_t        fwd_exit;
  tree_slot_t        inv_exit;

  rule_slot_t        rule_in     [RULE_STAGES];
  rule_slot_t        rule_out    [RULE_STAGES];
  logic [RULE_STAGES-1:0] rule_active;
  logic              merge_active;

  // --------------------------------------------------------------------------
  // Control clock and registers
  // --------------------------------------------------------------------------

  pcl_clk_gate u_ctl_gate (
    .clk     (clk),
    .en      (ctl_clk_en),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  pcl_csr u_csr (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .stage_data      (stage_data),
    .upd_target      (upd_target),
    .upd_addr        (upd_addr),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .upd_inflight    (upd_inflight),
    .core_reset      (core_reset),
    .lookup_set      (lookup_set),
    .lookup_clr      (lookup_clr),
    .lookup_en       (lookup_en),
    .mbist_req       (mbist_req),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_mask (fail_flags)
  );

  pcl_upd u_upd (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_clk_en   (ctl_clk_en),
    .commit_req   (commit_req),
    .commit_ack   (commit_ack),
    .core_reset   (core_reset),
    .mbist_run    (test_sel),
    .inject       (inject),
    .bubble_done  (bubble_done),
    .upd_inflight (upd_inflight)
  );

  pcl_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_start (mbist_start),
    .mbist_req   (mbist_req),
    .upd_busy    (commit_req || upd_inflight),
    .pipe_empty  (pipe_empty),
    .mbist_busy  (mbist_busy),
    .test_sel      (test_sel),
    .test_sel_next (test_sel_next),
    .test_addr   (test_addr),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_data   (test_data),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .fail_flags  (fail_flags),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Key input and direction table
  // --------------------------------------------------------------------------

  pcl_key_in u_key_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .inject     (inject),
    .upd_target (upd_target),
    .upd_addr   (upd_addr),
    .lookup_set (lookup_set),
    .lookup_clr (lookup_clr),
    .mbist_busy (mbist_busy),
    .lookup_en  (lookup_en),
    .core_rst_q (core_rst_q),
    .key_clk    (key_clk),
    .dit_addr   (dit_addr),
    .dit_ce     (dit_ce),
    .dit_we     (dit_we),
    .slot       (key_slot)
  );

  pcl_dit u_dit (
    .clk         (clk),
    .key_clk     (key_clk),
    .core_rst_q  (core_rst_q),
    .scan_en     (scan_en),
    .key_slot    (key_slot),
    .mem_addr    (dit_addr),
    .mem_ce      (dit_ce),
    .mem_we      (dit_we),
    .stage_data  (stage_data[31:0]),
    .fwd_out     (fwd_in[0]),
    .fwd_out_q   (fwd_in_q[0]),
    .inv_out     (feed),
    .root_valid  (root_valid),
    .active      (dit_active),
    .mbist_run   (mbist_busy),
    .test_sel_next (test_sel_next),
    .test_addr   (test_addr),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_data   (test_data),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .fail        (fail_flags[0])
  );

  // --------------------------------------------------------------------------
  // Tree pipeline
  // --------------------------------------------------------------------------

  // Root gates open for a slot one edge before it enters. The DIT slot opens
  // both tree gates because its direction is known only from the word.
  assign fwd_clk_en = dit_active || (|fwd_active) || mbist_busy || core_rst_q;
  assign inv_clk_en = root_valid || feed_q.valid || (|inv_active) || mbist_busy || core_rst_q;

  pcl_clk_gate u_fwd_gate (
    .clk     (clk),
    .en      (fwd_clk_en),
    .test_en (scan_en),
    .gclk    (fwd_clk)
  );

  pcl_clk_gate u_inv_gate (
    .clk     (clk),
    .en      (inv_clk_en),
    .test_en (scan_en),
    .gclk    (inv_clk)
  );

  pcl_rev_feed u_rev_feed (
    .inv_clk    (inv_clk),
    .core_rst_q (core_rst_q),
    .feed       (feed),
    .feed_q     (feed_q)
  );

  // Forward slots run from stage 1 up, inverted slots from stage 6 down
  assign inv_in[TREE_STAGES-1]   = feed;
  assign inv_in_q[TREE_STAGES-1] = feed_q;

  for (genvar k = 0; k < TREE_STAGES; k++) begin : g_tree

    if (k > 0) begin : g_fwd_link
      assign fwd_in[k]   = fwd_out[k-1];
      assign fwd_in_q[k] = fwd_out_q[k-1];
    end

    if (k < TREE_STAGES - 1) begin : g_inv_link
      assign inv_in[k]   = inv_out[k+1];
      assign inv_in_q[k] = inv_out_q[k+1];
    end

    pcl_tree_stage #(
      .STAGE (k + 1)
    ) u_stage (
      .fwd_clk     (fwd_clk),
      .inv_clk     (inv_clk),
      .core_rst_q  (core_rst_q),
      .fwd_in      (fwd_in[k]),
      .fwd_in_q    (fwd_in_q[k]),
      .fwd_out     (fwd_out[k]),
      .fwd_out_q   (fwd_out_q[k]),
      .fwd_active  (fwd_active[k]),
      .fwd_fail    (fail_flags[1 + k]),
      .inv_in      (inv_in[k]),
      .inv_in_q    (inv_in_q[k]),
      .inv_out     (inv_out[k]),
      .inv_out_q   (inv_out_q[k]),
      .inv_active  (inv_active[k]),
      .inv_fail    (fail_flags[1 + TREE_STAGES + k]),
      .stage_data  (stage_data[63:0]),
      .test_sel_next (test_sel_next),
      .test_addr   (test_addr),
      .test_ce     (test_ce),
      .test_we     (test_we),
      .test_data   (test_data),
      .test_cmp    (test_cmp),
      .test_expect (test_expect),
      .test_clear  (test_clear)
    );

  end

  // --------------------------------------------------------------------------
  // Merge and rule pipeline
  // --------------------------------------------------------------------------

  // The tree exit registers are the output registers of T6f and T1r
  assign fwd_exit = fwd_out_q[TREE_STAGES-1];
  assign inv_exit = inv_out_q[0];

  assign rule_clk_en = fwd_exit.valid || inv_exit.valid || merge_active || (|rule_active)
                    || mbist_busy || core_rst_q;

  pcl_clk_gate u_rule_gate (
    .clk     (clk),
    .en      (rule_clk_en),
    .test_en (scan_en),
    .gclk    (rule_clk)
  );

  pcl_merge u_merge (
    .rule_clk   (rule_clk),
    .core_rst_q (core_rst_q),
    .fwd_exit   (fwd_exit),
    .inv_exit   (inv_exit),
    .out        (rule_in[0]),
    .active     (merge_active)
  );

  for (genvar j = 0; j < RULE_STAGES; j++) begin : g_rule

    if (j > 0) begin : g_link
      assign rule_in[j] = rule_out[j-1];
    end

    pcl_rule_stage #(
      .STAGE (j + 1)
    ) u_stage (
      .rule_clk    (rule_clk),
      .core_rst_q  (core_rst_q),
      .in          (rule_in[j]),
      .out         (rule_out[j]),
      .active      (rule_active[j]),
      .stage_data  (stage_data),
      .test_sel_next (test_sel_next),
      .test_addr   (test_addr),
      .test_ce     (test_ce),
      .test_we     (test_we),
      .test_data   (test_data),
      .test_cmp    (test_cmp),
      .test_expect (test_expect),
      .test_clear  (test_clear),
      .fail        (fail_flags[1 + 2 * TREE_STAGES + j])
    );

  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  pcl_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_q  (core_rst_q),
    .in          (rule_out[RULE_STAGES-1]),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_hit     (res_hit),
    .res_action  (res_action),
    .res_index   (res_index),
    .bubble_done (bubble_done)
  );

  // --------------------------------------------------------------------------
  // Pipeline state
  // --------------------------------------------------------------------------

  assign pipe_empty = !(key_slot.valid || dit_active || feed_q.valid || (|fwd_active)
                     || (|inv_active) || merge_active || (|rule_active));

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
