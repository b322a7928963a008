// ----------------------------------------------------------------------------
// pcl_dit.sv
// Direction table and root pointer
// ----------------------------------------------------------------------------

module pcl_dit
  import pcl_pkg::*;
(
  input  logic        clk,
  input  logic        key_clk,
  input  logic        core_rst_q,
  input  logic        scan_en,

  // Key slot and macro inputs from the key link
  input  key_slot_t   key_slot,
  input  logic [7:0]  mem_addr,
  input  logic        mem_ce,
  input  logic        mem_we,
  input  logic [31:0] stage_data,

  // Root slots
  output tree_slot_t  fwd_out,
  output tree_slot_t  fwd_out_q,
  output tree_slot_t  inv_out,
  output logic        root_valid,
  output logic        active,

  // MBIST
  input  logic        mbist_run,
  input  logic        test_sel_next,
  input  logic [7:0]  test_addr,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic        test_data,
  input  logic        test_cmp,
  input  logic        test_expect,
  input  logic        test_clear,
  output logic        fail
);

  logic        dit_clk;
  logic        dit_clk_en;
  logic [31:0] rd;
  dit_word_t   word;
  key_slot_t   slot;
  tree_slot_t  root;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // The macro reads at the edge that accepts the key, so it is clocked from
  // the key link gate, which opens on the handshake.
  pcl_sram_256x32 u_sram (
    .clk       (key_clk),
    .addr      (mem_addr),
    .ce        (mem_ce),
    .we        (mem_we),
    .wd        (stage_data),
    .rd        (rd),
    .test_sel_next (test_sel_next),
    .test_addr (test_addr),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_data (test_data)
  );

  // --------------------------------------------------------------------------
  // Word register and root pointer
  // --------------------------------------------------------------------------

  assign dit_clk_en = key_slot.valid || slot.valid || fwd_out_q.valid || mbist_run || core_rst_q;

  pcl_clk_gate u_gate (
    .clk     (clk),
    .en      (dit_clk_en),
    .test_en (scan_en),
    .gclk    (dit_clk)
  );

  always_ff @(posedge dit_clk) begin
    word <= rd;
    slot <= key_slot;
    if (core_rst_q) begin
      slot.valid <= 1'b0;
    end
  end

  // A bubble enters both flows with node 0, so no tree stage reads for it
  always_comb begin
    root.valid  = slot.valid;
    root.bubble = slot.bubble;
    root.tag    = slot.tag;
    root.key    = slot.key;
    root.ptr    = word.ptr;
    if (slot.bubble) begin
      root.ptr      = '0;
      root.ptr.addr = slot.key[BUBBLE_ADDR_LSB +: 8];
    end
  end

  always_comb begin
    fwd_out       = root;
    fwd_out.valid = slot.valid && (slot.bubble || !word.dir);
    inv_out       = root;
    inv_out.valid = slot.valid && (slot.bubble || word.dir);
  end

  // T1f address edge
  // The inverted slot is registered at the east end, in the feed.
  always_ff @(posedge dit_clk) begin
    fwd_out_q <= fwd_out;
    if (core_rst_q) begin
      fwd_out_q.valid <= 1'b0;
    end
  end

  assign root_valid = slot.valid;
  assign active     = slot.valid || fwd_out_q.valid;

  // --------------------------------------------------------------------------
  // MBIST compare
  // --------------------------------------------------------------------------

  // March C- uses solid backgrounds, so the word is reduced to all ones or
  // all zeros and test_expect only picks the result.
  always_ff @(posedge dit_clk) begin
    if (core_rst_q || test_clear) begin
      fail <= 1'b0;
    end
    else if (test_cmp && (test_expect ? !(&word) : (|word))) begin
      fail <= 1'b1;
    end
  end

endmodule
