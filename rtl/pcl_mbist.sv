// ----------------------------------------------------------------------------
// pcl_mbist.sv
// March C- sequencer for every macro
// ----------------------------------------------------------------------------

module pcl_mbist import pcl_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_start,
  input  logic              mbist_req,
  input  logic              upd_busy,
  input  logic              pipe_empty,
  output logic              mbist_busy,
  output logic              test_sel,
  output logic              test_sel_next,
  output logic [7:0]        test_addr,
  output logic              test_ce,
  output logic              test_we,
  output logic              test_data,
  output logic              test_cmp,
  output logic              test_expect,
  output logic              test_clear,
  input  logic [MACROS-1:0] fail_flags,
  output logic              mbist_done,
  output logic              mbist_fail
);

  logic       start_last;
  logic       req_last;
  logic       request;
  logic       run_start;
  logic       run_end;

  logic [2:0] element;
  logic       second;
  logic       down;
  logic       word_done;
  logic       last_word;
  logic       turn;
  logic       march_done;
  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] addr_next;

  logic       read_issued;
  logic       expect_issued;

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------

  // The register request lasts two core cycles, so both sources are
  // edge-detected. The samplers are not reset, so a pin held high through
  // rst_n does not start a run when it ends.
  always_ff @(posedge clk) begin
    start_last <= mbist_start;
    req_last   <= mbist_req;
  end

  assign request = (mbist_start & !start_last) | (mbist_req & !req_last);

  // ----------------------------------------------------------------------------
  // March C- elements
  // ----------------------------------------------------------------------------

  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign down       = (element == 3'd3) | (element == 3'd4);
  assign word_done  = (element == 3'd0) | (element == 3'd5) | second;
  assign last_word  = down ? (test_addr == 8'h00) : (test_addr == 8'hFF);
  assign march_done = word_done & last_word & (element == 3'd5);

  // The address wraps into the next element when the direction stays the
  // same, and holds when it turns (after elements 2 and 4).
  assign turn = (element == 3'd2) | (element == 3'd4);

  always_comb begin
    element_next = element;
    second_next  = !word_done;
    addr_next    = test_addr;
    if (word_done & last_word) begin
      element_next = element + 3'd1;
    end
    if (word_done & !(last_word & turn)) begin
      addr_next = down ? test_addr - 8'd1 : test_addr + 8'd1;
    end
  end

  // Operation registers
  // Write data is element[0]. It is also set on the reads of element 5, so
  // the expected read value is always the inverse of test_data.
  always_ff @(posedge clk) begin
    if (run_start) begin
      element   <= 3'd0;
      second    <= 1'b0;
      test_addr <= 8'h00;
      test_we   <= 1'b1;
      test_data <= 1'b0;
    end else if (test_ce) begin
      element   <= element_next;
      second    <= second_next;
      test_addr <= addr_next;
      test_we   <= (element_next == 3'd0) | second_next;
      test_data <= element_next[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------------

  assign run_start = mbist_busy & !test_sel & !upd_busy & pipe_empty;

  // March C- ends with reads, so the compare pipeline is empty only once the
  // last read has reached the fail flags.
  assign run_end = test_sel & !test_ce & !test_cmp;

  // Each macro collar keeps a copy of the select, loaded from this value at
  // the same edge as test_sel, so the copies never differ from it.
  assign test_sel_next = rst_n & (run_start | (test_sel & !run_end));

  always_ff @(posedge clk) begin
    test_sel <= test_sel_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_busy  <= 1'b0;
      test_ce     <= 1'b0;
      test_clear  <= 1'b0;
      read_issued <= 1'b0;
      test_cmp    <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      test_clear <= request & !mbist_busy;

      // read compare, two cycles behind the read
      read_issued <= test_ce & !test_we;
      test_cmp    <= read_issued;

      if (request & !mbist_busy) begin
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end

      if (run_start) begin
        test_ce  <= 1'b1;
      end else if (march_done) begin
        test_ce <= 1'b0;
      end

      if (run_end) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |fail_flags;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_issued <= !test_data;
    test_expect   <= expect_issued;
  end

endmodule
