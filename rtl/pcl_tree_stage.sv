// ----------------------------------------------------------------------------
// pcl_tree_stage.sv
// Tree stage with forward and inverted copies
// ----------------------------------------------------------------------------

module pcl_tree_stage
  import pcl_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic        fwd_clk,
  input  logic        inv_clk,
  input  logic        core_rst_q,

  // Forward flow
  input  tree_slot_t  fwd_in,
  input  tree_slot_t  fwd_in_q,
  output tree_slot_t  fwd_out,
  output tree_slot_t  fwd_out_q,
  output logic        fwd_active,
  output logic        fwd_fail,

  // Inverted flow
  input  tree_slot_t  inv_in,
  input  tree_slot_t  inv_in_q,
  output tree_slot_t  inv_out,
  output tree_slot_t  inv_out_q,
  output logic        inv_active,
  output logic        inv_fail,

  // Update data
  input  logic [63:0] stage_data,

  // MBIST
  input  logic        test_sel_next,
  input  logic [7:0]  test_addr,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic        test_data,
  input  logic        test_cmp,
  input  logic        test_expect,
  input  logic        test_clear
);

  localparam int         FWD    = 0;
  localparam int         INV    = 1;
  localparam logic [4:0] TARGET = TARGET_TREE_BASE + 5'(STAGE);

  logic [1:0][7:0]  mem_addr;
  logic [1:0]       mem_ce;
  logic [1:0]       mem_we;
  logic [1:0][63:0] rd;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  pcl_sram_256x64 u_fwd_sram (
    .clk       (fwd_clk),
    .addr      (mem_addr[FWD]),
    .ce        (mem_ce[FWD]),
    .we        (mem_we[FWD]),
    .wd        (stage_data),
    .rd        (rd[FWD]),
    .test_sel_next (test_sel_next),
    .test_addr (test_addr),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_data (test_data)
  );

  pcl_sram_256x64 u_inv_sram (
    .clk       (inv_clk),
    .addr      (mem_addr[INV]),
    .ce        (mem_ce[INV]),
    .we        (mem_we[INV]),
    .wd        (stage_data),
    .rd        (rd[INV]),
    .test_sel_next (test_sel_next),
    .test_addr (test_addr),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_data (test_data)
  );

  // --------------------------------------------------------------------------
  // Forward and inverted halves
  // --------------------------------------------------------------------------

  for (genvar h = 0; h < 2; h++) begin : g_half

    logic       half_clk;
    tree_slot_t in;
    tree_slot_t in_q;
    logic       target_hit;
    logic       lookup;
    node_word_t word;
    tree_slot_t slot;
    logic       read;
    ptr_t       child;
    ptr_t       carried;
    tree_slot_t next;
    tree_slot_t next_q;
    logic       flag;

    if (h == FWD) begin : g_fwd_ports
      assign half_clk   = fwd_clk;
      assign in         = fwd_in;
      assign in_q       = fwd_in_q;
      assign fwd_out    = next;
      assign fwd_out_q  = next_q;
      assign fwd_active = slot.valid || next_q.valid;
      assign fwd_fail   = flag;
    end
    else begin : g_inv_ports
      assign half_clk   = inv_clk;
      assign in         = inv_in;
      assign in_q       = inv_in_q;
      assign inv_out    = next;
      assign inv_out_q  = next_q;
      assign inv_active = slot.valid || next_q.valid;
      assign inv_fail   = flag;
    end

    // Distance check and bubble write
    // A bubble pointer always has node 0, so it never reads.
    assign target_hit  = in.bubble && (in.key[BUBBLE_TARGET_LSB +: 5] == TARGET);
    assign lookup      = in.ptr.node && (in.ptr.distance == 3'd0);
    assign mem_addr[h] = in.ptr.addr;
    assign mem_we[h]   = in.valid && target_hit;
    assign mem_ce[h]   = in.valid && (target_hit || lookup);

    // Word and slot registers
    always_ff @(posedge half_clk) begin
      word <= rd[h];
      slot <= in_q;
      if (core_rst_q) begin
        slot.valid <= 1'b0;
      end
    end

    // Next pointer
    pcl_cut u_cut (
      .word (word),
      .key  (slot.key),
      .ptr  (child)
    );

    assign read = slot.ptr.node && (slot.ptr.distance == 3'd0);

    always_comb begin
      carried = slot.ptr;
      if (slot.ptr.node) begin
        carried.distance = slot.ptr.distance - 3'd1;
      end
    end

    always_comb begin
      next     = slot;
      next.ptr = read ? child : carried;
    end

    // Next address edge
    // The slot register at each address edge sits with the logic that drives
    // the macro pins. The register before T1f is in the DIT, the one before
    // T6r is the feed, and the ones after T6f and T1r are the tree exits.
    always_ff @(posedge half_clk) begin
      next_q <= next;
      if (core_rst_q) begin
        next_q.valid <= 1'b0;
      end
    end

    // MBIST compare
    // March C- uses solid backgrounds, so the word is reduced to all ones or
    // all zeros and test_expect only picks the result.
    always_ff @(posedge half_clk) begin
      if (core_rst_q || test_clear) begin
        flag <= 1'b0;
      end
      else if (test_cmp && (test_expect ? !(&word) : (|word))) begin
        flag <= 1'b1;
      end
    end

  end

endmodule
