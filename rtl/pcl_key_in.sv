// ----------------------------------------------------------------------------
// pcl_key_in.sv
// Key link, lookup enable and bubble insertion
// ----------------------------------------------------------------------------

module pcl_key_in
  import pcl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Key link
  input  logic             key_valid,
  output logic             key_ready,
  input  logic [KEY_W-1:0] key_data,
  input  logic [TAG_W-1:0] key_tag,

  // Control
  input  logic             inject,
  input  logic [4:0]       upd_target,
  input  logic [7:0]       upd_addr,
  input  logic             lookup_set,
  input  logic             lookup_clr,
  input  logic             mbist_busy,
  output logic             lookup_en,
  output logic             core_rst_q,

  // DIT macro inputs and clock
  output logic             key_clk,
  output logic [7:0]       dit_addr,
  output logic             dit_ce,
  output logic             dit_we,

  // Key slot
  output key_slot_t        slot
);

  logic             accept;
  logic             set_last;
  logic             set_edge;
  logic             key_clk_en;
  logic             valid_q;
  logic             bubble_q;
  logic [TAG_W-1:0] tag_q;
  logic [KEY_W-1:0] key_q;

  // --------------------------------------------------------------------------
  // Reset and lookup enable
  // --------------------------------------------------------------------------

  // Registers behind the clock gates take their reset from this copy, which
  // also holds every gate open for the cycle that clears them.
  always_ff @(posedge clk) begin
    core_rst_q <= !rst_n;
  end

  // The set pulse lasts two core cycles, so only its first edge acts, and a
  // core reset at that edge wins. The sampler is not reset, so the second
  // edge cannot set the enable again after such a reset.
  always_ff @(posedge clk) begin
    set_last <= lookup_set;
  end

  assign set_edge = lookup_set && !set_last;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_busy) begin
      lookup_en <= 1'b0;
    end
    else if (set_edge) begin
      lookup_en <= 1'b1;
    end
    else if (lookup_clr) begin
      lookup_en <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  assign key_ready = rst_n && lookup_en && !inject && !mbist_busy;
  assign accept    = key_valid && key_ready;

  // --------------------------------------------------------------------------
  // DIT macro inputs
  // --------------------------------------------------------------------------

  assign dit_we   = inject && (upd_target == TARGET_DIT);
  assign dit_ce   = accept || dit_we;
  assign dit_addr = inject ? upd_addr : {key_data[SA_LSB + 28 +: 4], key_data[DA_LSB + 28 +: 4]};

  // --------------------------------------------------------------------------
  // Key slot
  // --------------------------------------------------------------------------

  assign key_clk_en = accept || inject || mbist_busy || core_rst_q;

  pcl_clk_gate u_gate (
    .clk     (clk),
    .en      (key_clk_en),
    .test_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= accept || inject;
    end
  end

  // A bubble takes its target and address in place of the low key bits
  always_ff @(posedge key_clk) begin
    bubble_q <= inject;
    tag_q    <= key_tag;
    key_q    <= key_data;
    if (inject) begin
      key_q[BUBBLE_TARGET_LSB +: 5] <= upd_target;
      key_q[BUBBLE_ADDR_LSB +: 8]   <= upd_addr;
    end
  end

  always_comb begin
    slot.valid  = valid_q;
    slot.bubble = bubble_q;
    slot.tag    = tag_q;
    slot.key    = key_q;
  end

endmodule
