// ----------------------------------------------------------------------------
// pcl_rule_stage.sv
// Rule stage with rule match and priority select
// ----------------------------------------------------------------------------

module pcl_rule_stage
  import pcl_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic         rule_clk,
  input  logic         core_rst_q,

  // Slots
  input  rule_slot_t   in,
  output rule_slot_t   out,
  output logic         active,

  // Update data
  input  logic [255:0] stage_data,

  // MBIST
  input  logic         test_sel_next,
  input  logic [7:0]   test_addr,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic         test_data,
  input  logic         test_cmp,
  input  logic         test_expect,
  input  logic         test_clear,
  output logic         fail
);

  localparam logic [3:0] POSITION = 4'(STAGE - 1);
  localparam logic [4:0] TARGET   = TARGET_RULE_BASE + 5'(STAGE);

  logic         target_hit;
  logic         lookup;
  logic         mem_ce;
  logic         mem_we;
  logic [255:0] rd;
  rule_slot_t   slot_a;
  rule_slot_t   slot_b;
  logic         read_a;
  logic         read_b;
  rule_word_t   word;
  logic         match;
  logic         better;

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  assign target_hit = in.bubble && (in.key[BUBBLE_TARGET_LSB +: 5] == TARGET);
  assign lookup     = !in.node && (in.first <= POSITION) && ({1'b0, POSITION} < {1'b0, in.first} + {1'b0, in.count});
  assign mem_we     = in.valid && target_hit;
  assign mem_ce     = in.valid && (target_hit || lookup);

  pcl_sram_256x256 u_sram (
    .clk       (rule_clk),
    .addr      (in.addr),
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
  // Address and word edges
  // --------------------------------------------------------------------------

  // Only the valid bits are reset
  always_ff @(posedge rule_clk) begin
    slot_a <= in;
    read_a <= lookup;
    slot_b <= slot_a;
    read_b <= read_a;
    word   <= rd;
    if (core_rst_q) begin
      slot_a.valid <= 1'b0;
      slot_b.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Match and priority
  // --------------------------------------------------------------------------

  always_comb begin
    logic [31:0] sa;
    logic [31:0] da;
    logic [15:0] sp;
    logic [15:0] dp;
    logic [7:0]  pr;

    sa = slot_b.key[SA_LSB +: 32];
    da = slot_b.key[DA_LSB +: 32];
    sp = slot_b.key[SP_LSB +: 16];
    dp = slot_b.key[DP_LSB +: 16];
    pr = slot_b.key[PR_LSB +: 8];

    match = read_b
         && word.valid
         && ((sa & word.sa_mask) == word.sa_value)
         && ((da & word.da_mask) == word.da_value)
         && (sp >= word.sp_lo)
         && (sp <= word.sp_hi)
         && (dp >= word.dp_lo)
         && (dp <= word.dp_hi)
         && ((pr & word.pr_mask) == word.pr_value);

    better = !slot_b.hit || (word.index < slot_b.index);
  end

  always_comb begin
    out = slot_b;
    if (match) begin
      out.hit = 1'b1;
    end
    if (match && better) begin
      out.action = word.action;
      out.index  = word.index;
    end
  end

  assign active = slot_a.valid || slot_b.valid;

  // --------------------------------------------------------------------------
  // MBIST compare
  // --------------------------------------------------------------------------

  // March C- uses solid backgrounds, so the word is reduced to all ones or
  // all zeros and test_expect only picks the result.
  always_ff @(posedge rule_clk) begin
    if (core_rst_q || test_clear) begin
      fail <= 1'b0;
    end
    else if (test_cmp && (test_expect ? !(&word) : (|word))) begin
      fail <= 1'b1;
    end
  end

endmodule
