// ----------------------------------------------------------------------------
// pcl_sram_256x64.sv
// 256x64 SRAM macro with MBIST collar
// ----------------------------------------------------------------------------

module pcl_sram_256x64 (
  input  logic           clk,
  input  logic [7:0]     addr,
  input  logic           ce,
  input  logic           we,
  input  logic [63:0]    wd,
  output logic [63:0]    rd,
  input  logic           test_sel_next,
  input  logic [7:0]     test_addr,
  input  logic           test_ce,
  input  logic           test_we,
  input  logic           test_data
);

  // Collar select
  // Each macro has its own copy of the sequencer's select register, clocked
  // with the macro, so that no collar gate is shared between macros and the
  // select net stays beside its macro. Synthesis merges equal registers
  // unless the process itself is kept.
  (* keep *) logic           collar_sel;

  (* keep *) always_ff @(posedge clk) begin
    collar_sel <= test_sel_next;
  end

  (* keep *) logic [7:0]     macro_addr;
  (* keep *) logic           macro_ce;
  (* keep *) logic           macro_we;
  (* keep *) logic [63:0]    macro_wd;

  // Collar
  // The functional values and the collar outputs are kept as wires so that
  // synthesis cannot fold the collar into the functional logic: every macro
  // input must see exactly one test gate.
  (* keep *) logic [7:0]     functional_addr;
  (* keep *) logic           functional_ce;
  (* keep *) logic           functional_we;
  (* keep *) logic [63:0]    functional_wd;

  assign functional_addr = addr;
  assign functional_ce   = ce;
  assign functional_we   = we;
  assign functional_wd   = wd;

  assign macro_addr = collar_sel ? test_addr : functional_addr;
  assign macro_ce   = collar_sel ? test_ce : functional_ce;
  assign macro_we   = collar_sel ? test_we : functional_we;
  assign macro_wd   = collar_sel ? {64{test_data}} : functional_wd;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

endmodule
