// ----------------------------------------------------------------------------
// pcl_csr.sv
// AXI4-Lite register map on the control clock
// ----------------------------------------------------------------------------

module pcl_csr import pcl_pkg::*; (
  input  logic              ctl_clk,
  input  logic              ctl_rst_n,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [7:0]        axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [7:0]        axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  output logic [255:0]      stage_data,
  output logic [4:0]        upd_target,
  output logic [7:0]        upd_addr,
  output logic              commit_req,
  input  logic              commit_ack,
  input  logic              upd_inflight,
  input  logic              core_reset,
  output logic              lookup_set,
  output logic              lookup_clr,
  input  logic              lookup_en,
  output logic              mbist_req,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic [MACROS-1:0] mbist_fail_mask
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_UPD_TARGET = 8'h0C;
  localparam logic [7:0] ADDR_UPD_ADDR   = 8'h10;
  localparam logic [7:0] ADDR_COMMIT     = 8'h14;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h18;

  localparam logic [31:0] ID_VALUE   = 32'h4F50_0100 | 32'(RULE_STAGES);
  localparam logic [4:0]  RULE_FIRST = 5'h10;
  localparam logic [4:0]  RULE_END   = 5'(16 + RULE_STAGES);

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_fire;
  logic        b_valid_q;

  logic        write_ctrl;
  logic        write_stage;
  logic        write_mapped;
  logic        ctrl_write;
  logic        lookup_refused;
  logic        ctrl_refused;
  logic        ctrl_fire;
  logic        target_valid;
  logic        commit_write;
  logic        commit_refused;
  logic        commit_fire;
  logic        write_error;

  logic        busy_ctl;
  logic        busy_next;
  logic        upd_aborted;

  logic        r_valid_q;
  logic        read_take;
  logic        status_read;
  logic        read_error;
  logic [31:0] read_value;

  // ----------------------------------------------------------------------------
  // Handshake outputs
  // ----------------------------------------------------------------------------

  assign axi_awready = ctl_rst_n & aw_ready_q;
  assign axi_wready  = ctl_rst_n & w_ready_q;
  assign axi_bvalid  = ctl_rst_n & b_valid_q;
  assign axi_arready = ctl_rst_n & !r_valid_q;
  assign axi_rvalid  = ctl_rst_n & r_valid_q;

  // ----------------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------------

  // A held pair also waits for busy. It is needed only when a delayed bubble
  // is injected at the edge that ends a control reset, which lets one write
  // through the readies before busy is seen.
  assign write_fire = aw_held & w_held & !b_valid_q & !busy_ctl;

  assign write_ctrl   = write_addr == ADDR_CTRL;
  assign write_stage  = (write_addr[7:5] == 3'b001) & (write_addr[1:0] == 2'b00);
  assign write_mapped = write_ctrl | write_stage | (write_addr == ADDR_UPD_TARGET) |
                        (write_addr == ADDR_UPD_ADDR) | (write_addr == ADDR_COMMIT);

  // CTRL byte 0
  // A refused write changes nothing, MBIST_START included, so that a write
  // refused at the edge where a run ends cannot start another run.
  assign ctrl_write     = write_ctrl & write_strb[0];
  assign lookup_refused = ctrl_write & write_data[0] & mbist_busy;
  assign ctrl_refused   = lookup_refused | (ctrl_write & core_reset);
  assign ctrl_fire      = write_fire & ctrl_write & !ctrl_refused;

  // Commit
  assign target_valid   = (upd_target <= 5'h06) | ((upd_target >= RULE_FIRST) & (upd_target < RULE_END));
  assign commit_write   = (write_addr == ADDR_COMMIT) & write_strb[0] & write_data[0];
  assign commit_refused = !target_valid | mbist_busy | core_reset;
  assign commit_fire    = write_fire & commit_write & !commit_refused;

  assign write_error = !write_mapped | (commit_write & commit_refused) | ctrl_refused;

  // ----------------------------------------------------------------------------
  // Write channels and update state
  // ----------------------------------------------------------------------------

  assign aw_held_next = (aw_held & !write_fire) | (axi_awvalid & aw_ready_q);
  assign w_held_next  = (w_held & !write_fire) | (axi_wvalid & w_ready_q);

  // Busy follows the core's in-flight flag as well as the commit, so that a
  // bubble still in flight after a control reset keeps writes held and is
  // reported as aborted by a core reset.
  assign busy_next = commit_fire | (!core_reset & (commit_req | upd_inflight));

  always_ff @(posedge ctl_clk) begin
    if (axi_awvalid & aw_ready_q) begin
      write_addr <= axi_awaddr;
    end
    if (axi_wvalid & w_ready_q) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      aw_ready_q  <= !upd_inflight;
      w_ready_q   <= !upd_inflight;
      b_valid_q   <= 1'b0;
      busy_ctl    <= upd_inflight;
      commit_req  <= 1'b0;
      upd_aborted <= 1'b0;
      axi_bresp   <= RESP_OKAY;
      upd_target  <= 5'h00;
      upd_addr    <= 8'h00;
      lookup_set  <= 1'b0;
      lookup_clr  <= 1'b0;
      mbist_req   <= 1'b0;
    end else begin
      aw_held    <= aw_held_next;
      w_held     <= w_held_next;
      aw_ready_q <= !aw_held_next & !busy_next;
      w_ready_q  <= !w_held_next & !busy_next;
      busy_ctl   <= busy_next;

      // response
      if (write_fire) begin
        b_valid_q <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        b_valid_q <= 1'b0;
      end

      // commit handshake
      if (commit_fire) begin
        commit_req <= 1'b1;
      end else if (commit_ack | core_reset) begin
        commit_req <= 1'b0;
      end

      // abort, cleared by the STATUS read that returns it
      upd_aborted <= (busy_ctl & core_reset) | (upd_aborted & !status_read);

      // target and address
      if (write_fire & (write_addr == ADDR_UPD_TARGET) & write_strb[0]) begin
        upd_target <= write_data[4:0];
      end
      if (write_fire & (write_addr == ADDR_UPD_ADDR) & write_strb[0]) begin
        upd_addr <= write_data[7:0];
      end

      // CTRL pulses
      mbist_req  <= ctrl_fire & write_data[1];
      lookup_set <= ctrl_fire & !write_data[1] & write_data[0];
      lookup_clr <= ctrl_fire & !write_data[1] & !write_data[0];
    end
  end

  // Staging words
  always_ff @(posedge ctl_clk) begin
    for (int word = 0; word < 8; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ctl_rst_n & write_fire & write_stage & (write_addr[4:2] == 3'(word)) & write_strb[lane]) begin
          stage_data[word*32 + lane*8 +: 8] <= write_data[lane*8 +: 8];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------------------

  assign read_take   = axi_arvalid & !r_valid_q;
  assign status_read = read_take & (axi_araddr == ADDR_STATUS);

  always_comb begin
    read_value = 32'h0000_0000;
    read_error = 1'b0;
    case (axi_araddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[0] = lookup_en;
      end
      ADDR_STATUS: begin
        read_value[0] = busy_ctl | upd_inflight;
        read_value[1] = upd_aborted;
        read_value[2] = mbist_busy;
        read_value[3] = mbist_done;
        read_value[4] = mbist_fail;
        read_value[5] = core_reset;
      end
      ADDR_UPD_TARGET: begin
        read_value[4:0] = upd_target;
      end
      ADDR_UPD_ADDR: begin
        read_value[7:0] = upd_addr;
      end
      ADDR_COMMIT: begin
        read_value = 32'h0000_0000;
      end
      ADDR_MBIST_FAIL: begin
        read_value[MACROS-1:0] = mbist_fail_mask;
      end
      default: begin
        if ((axi_araddr[7:5] == 3'b001) & (axi_araddr[1:0] == 2'b00)) begin
          read_value = stage_data[axi_araddr[4:2]*32 +: 32];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      r_valid_q <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (read_take) begin
      r_valid_q <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake rules
  // ----------------------------------------------------------------------------

  // Four-phase commit: a new request needs the previous acknowledge to have
  // fallen, or the core would never see it.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst_n) begin
      commit_ack_low: assert (!(commit_fire & commit_ack));
    end
  end

endmodule
