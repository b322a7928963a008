// ----------------------------------------------------------------------------
// orchid_pcl_tb.sv
// Top-level testbench of the classification block
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module orchid_pcl_tb;

  // --------------------------------------------------------------------------
  // Register map and limits
  // --------------------------------------------------------------------------

  localparam logic [7:0] ID_OFFSET     = 8'h00;
  localparam logic [7:0] CTRL_OFFSET   = 8'h04;
  localparam logic [7:0] STATUS_OFFSET = 8'h08;
  localparam logic [7:0] TARGET_OFFSET = 8'h0C;
  localparam logic [7:0] ADDR_OFFSET   = 8'h10;
  localparam logic [7:0] COMMIT_OFFSET = 8'h14;
  localparam logic [7:0] FAIL_OFFSET   = 8'h18;
  localparam logic [7:0] DATA_OFFSET   = 8'h20;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int STATUS_UPD_BUSY    = 0;
  localparam int STATUS_UPD_ABORTED = 1;
  localparam int STATUS_MBIST_BUSY  = 2;
  localparam int STATUS_MBIST_DONE  = 3;
  localparam int STATUS_MBIST_FAIL  = 4;
  localparam int STATUS_CORE_RESET  = 5;

  localparam int MAX_UPDATES   = 8192;
  localparam int MAX_KEYS      = 4096;
  localparam int MAX_TABLES    = 33;
  localparam int MAX_FAILS     = 12;
  localparam int RUN_LIMIT     = 300000;
  localparam int WAIT_LIMIT    = 8000;
  localparam int MBIST_LIMIT   = 2700;
  localparam int BUSY_LIMIT    = 40;
  localparam int HISTORY       = 8192;

  localparam logic [271:0] UPDATE_END = '1;
  localparam logic [135:0] KEY_END    = '1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         ctl_clk_en  = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ctl_rst_n   = 1'b0;

  logic         key_valid   = 1'b0;
  wire          key_ready;
  logic [103:0] key_data    = '0;
  logic [15:0]  key_tag     = '0;

  wire          res_valid;
  wire  [15:0]  res_tag;
  wire          res_hit;
  wire  [15:0]  res_action;
  wire  [11:0]  res_index;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr  = '0;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  orchid_pcl dut (.*);

  // --------------------------------------------------------------------------
  // Run control and failure reporting
  // --------------------------------------------------------------------------

  string  test_name  = "";
  string  cases_root = "tests/cases";
  real    period_ns  = 0.943;
  int     period_ps  = 943;
  longint cycle      = 0;
  int     fails      = 0;
  bit     finished   = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d cycles simulated, %0d results checked", test_name, cycle, results_checked);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", fails, test_name);
    $finish;
  endtask

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    fails++;
    if (fails >= MAX_FAILS)
      finish_run();
  endtask

  task automatic check(bit condition, string text);
    if (!condition)
      fail(text);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The control clock enable toggles every core cycle. It is high in the
  // core cycle that ends with a control edge.
  initial begin
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  realtime edge_time [HISTORY];
  bit      awready_history [HISTORY];
  bit      wready_history  [HISTORY];

  always @(posedge clk) begin
    edge_time[cycle % HISTORY] = $realtime;
    awready_history[cycle % HISTORY] = ctl_clk_en && axi_awready;
    wready_history[cycle % HISTORY]  = ctl_clk_en && axi_wready;
    cycle <= cycle + 1;
    ctl_clk_en <= !ctl_clk_en;
    if (cycle >= RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      finish_run();
    end
  end

  // Whole core cycles from one time to another
  function automatic int cycles_between(realtime start, realtime finish);
    real count = (finish - start) * 1000.0 / real'(period_ps);
    return $rtoi(count + ((count >= 0.0) ? 0.5 : -0.5));
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Each channel runs from a queue. An item waits its delay in control
  // cycles, is presented at a control edge and is held until its handshake.
  typedef struct {
    logic [7:0]  addr;
    int          delay;
  } address_item_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  strb;
    int          delay;
  } data_item_t;

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    longint      first_edge;
    longint      edge_index;
  } response_t;

  address_item_t aw_queue [$];
  data_item_t    w_queue  [$];
  address_item_t ar_queue [$];
  response_t     b_log    [$];
  response_t     r_log    [$];

  int     writes_issued  = 0;
  int     reads_issued   = 0;
  bit     b_stall        = 1'b0;
  bit     r_stall        = 1'b0;
  longint b_first        = -1;
  longint r_first        = -1;
  longint aw_accept_edge = -1;
  longint w_accept_edge  = -1;
  longint ar_accept_edge = -1;

  always @(posedge clk) begin
    if (ctl_clk_en) begin
      if (axi_awvalid && axi_awready)
        aw_accept_edge = cycle;
      if (!axi_awvalid || axi_awready) begin
        if (aw_queue.size() > 0 && aw_queue[0].delay <= 0) begin
          axi_awvalid <= 1'b1;
          axi_awaddr  <= aw_queue[0].addr;
          void'(aw_queue.pop_front());
        end else begin
          axi_awvalid <= 1'b0;
          axi_awaddr  <= 8'($urandom);
          if (aw_queue.size() > 0)
            aw_queue[0].delay = aw_queue[0].delay - 1;
        end
      end

      if (axi_wvalid && axi_wready)
        w_accept_edge = cycle;
      if (!axi_wvalid || axi_wready) begin
        if (w_queue.size() > 0 && w_queue[0].delay <= 0) begin
          axi_wvalid <= 1'b1;
          axi_wdata  <= w_queue[0].data;
          axi_wstrb  <= w_queue[0].strb;
          void'(w_queue.pop_front());
        end else begin
          axi_wvalid <= 1'b0;
          axi_wdata  <= $urandom;
          axi_wstrb  <= 4'($urandom);
          if (w_queue.size() > 0)
            w_queue[0].delay = w_queue[0].delay - 1;
        end
      end

      if (axi_arvalid && axi_arready)
        ar_accept_edge = cycle;
      if (!axi_arvalid || axi_arready) begin
        if (ar_queue.size() > 0 && ar_queue[0].delay <= 0) begin
          axi_arvalid <= 1'b1;
          axi_araddr  <= ar_queue[0].addr;
          void'(ar_queue.pop_front());
        end else begin
          axi_arvalid <= 1'b0;
          axi_araddr  <= 8'($urandom);
          if (ar_queue.size() > 0)
            ar_queue[0].delay = ar_queue[0].delay - 1;
        end
      end

      if (axi_bvalid) begin
        if (b_first < 0)
          b_first = cycle;
        if (axi_bready) begin
          b_log.push_back('{axi_bresp, 32'h0, b_first, cycle});
          b_first = -1;
          if (b_log.size() > writes_issued)
            fail("write response with no write outstanding");
        end
      end
      axi_bready <= !b_stall;

      if (axi_rvalid) begin
        if (r_first < 0)
          r_first = cycle;
        if (axi_rready) begin
          r_log.push_back('{axi_rresp, axi_rdata, r_first, cycle});
          r_first = -1;
          if (r_log.size() > reads_issued)
            fail("read response with no read outstanding");
        end
      end
      axi_rready <= !r_stall;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_start(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                             int aw_delay = 0, int w_delay = 0);
    aw_queue.push_back('{addr, aw_delay});
    w_queue.push_back('{data, strb, w_delay});
    writes_issued++;
  endtask

  task automatic read_start(logic [7:0] addr, int delay = 0);
    ar_queue.push_back('{addr, delay});
    reads_issued++;
  endtask

  task automatic write_wait(int index, output response_t response);
    int waited = 0;
    while (b_log.size() <= index) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("watchdog: no write response %0d", index));
        finish_run();
      end
    end
    response = b_log[index];
  endtask

  task automatic read_wait(int index, output response_t response);
    int waited = 0;
    while (r_log.size() <= index) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("watchdog: no read response %0d", index));
        finish_run();
      end
    end
    response = r_log[index];
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strb = 4'hF, output response_t response);
    int index = writes_issued;
    write_start(addr, data, strb);
    write_wait(index, response);
    check(response.resp == expected, $sformatf("write 0x%02h = 0x%08h strobes %b: response %0d, expected %0d",
                                               addr, data, strb, response.resp, expected));
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strb = 4'hF);
    response_t response;
    write_register(addr, data, expected, strb, response);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    response_t response;
    int index = reads_issued;
    read_start(addr);
    read_wait(index, response);
    check(response.resp == expected, $sformatf("read 0x%02h: response %0d, expected %0d",
                                               addr, response.resp, expected));
    data = response.data;
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(addr, data);
    check((data & mask) == (expected & mask),
          $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  // The control edge at which a write took effect, from its response
  function automatic longint effect_edge(response_t response);
    return response.first_edge - 2;
  endfunction

  // --------------------------------------------------------------------------
  // Case sets
  // --------------------------------------------------------------------------

  logic [271:0] update_image [MAX_UPDATES];
  logic [271:0] batch_image  [MAX_UPDATES];
  logic [135:0] key_file     [MAX_KEYS];
  logic [135:0] key_image    [MAX_TABLES][MAX_KEYS];
  int           update_count = 0;
  int           batch_count  = 0;
  int           key_count    = 0;
  int           table_count  = 0;

  function automatic string case_file(string set_name, string file_name);
    return {cases_root, "/", set_name, "/", file_name};
  endfunction

  task automatic read_updates(string file_name, ref logic [271:0] image [MAX_UPDATES], output int count);
    for (int i = 0; i < MAX_UPDATES; i++)
      image[i] = UPDATE_END;
    $readmemh(file_name, image);
    count = 0;
    while (count < MAX_UPDATES && image[count] != UPDATE_END)
      count++;
    if (count == MAX_UPDATES)
      fail({file_name, ": no end line"});
  endtask

  task automatic read_keys(string file_name, int table_index);
    int count = 0;
    for (int i = 0; i < MAX_KEYS; i++)
      key_file[i] = KEY_END;
    $readmemh(file_name, key_file);
    while (count < MAX_KEYS && key_file[count] != KEY_END) begin
      key_image[table_index][count] = key_file[count];
      count++;
    end
    if (count == MAX_KEYS || count == 0)
      fail({file_name, ": empty or no end line"});
    if (table_index == 0)
      key_count = count;
    else if (count != key_count)
      fail($sformatf("%s: %0d keys, the first table has %0d", file_name, count, key_count));
    for (int i = 0; i < count && i < key_count; i++)
      if (key_image[table_index][i][135:32] != key_image[0][i][135:32])
        fail($sformatf("%s: key %0d differs from the first table", file_name, i));
  endtask

  task automatic read_set(string set_name);
    read_updates(case_file(set_name, "updates.hex"), update_image, update_count);
    read_keys(case_file(set_name, "keys.hex"), 0);
    table_count = 1;
    $display("case set %s: %0d updates, %0d keys", set_name, update_count, key_count);
  endtask

  task automatic read_batch_set(string set_name);
    read_updates(case_file(set_name, "updates.hex"), update_image, update_count);
    read_updates(case_file(set_name, "updates_b.hex"), batch_image, batch_count);
    if (batch_count + 1 > MAX_TABLES)
      fail($sformatf("batch of %0d updates is longer than the bench holds", batch_count));
    for (int m = 0; m <= batch_count && m < MAX_TABLES; m++)
      read_keys(case_file(set_name, $sformatf("keys_b%0d.hex", m)), m);
    table_count = batch_count + 1;
    $display("case set %s: %0d updates, batch of %0d, %0d keys", set_name, update_count, batch_count, key_count);
  endtask

  // --------------------------------------------------------------------------
  // Key link driver and result checker
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] tag;
    int          index;
    int          table_index;
    bit          miss;
    longint      edge_index;
  } flight_t;

  flight_t in_flight [$];

  int     rule_stages      = 8;
  int     latency          = 32;
  int     key_mode         = 0;     // 0 none, 1 every cycle, 2 bursts with idle gaps
  int     key_next         = 0;
  int     key_table        = 0;
  bit     tables_follow    = 1'b0;  // a bubble moves later keys to the next table
  bit     expect_miss      = 1'b0;  // tables cleared by MBIST
  bit     lookup_on        = 1'b0;  // LOOKUP_EN known set, link must stay open
  bit     link_closed      = 1'b0;  // key_ready must stay low
  bit     watch_ready      = 1'b0;
  longint ready_rise_edge  = -1;
  int     bubbles          = 0;
  int     commits_started  = 0;
  int     ready_low_run    = 0;
  longint bubble_edge [$];
  realtime bubble_time [$];
  int     burst_left       = 0;
  int     gap_left         = 0;
  logic [15:0] tag_next    = 16'h0;
  int     bus_index        = 0;
  int     accepted         = 0;
  int     results_checked  = 0;
  int     latency_max      = 0;
  longint dropped          = 0;
  bit     window_on        = 1'b0;
  bit     reset_acted      = 1'b0;
  int     window_results   = 0;
  longint done_rise_edge   = -1;
  bit     done_seen        = 1'b0;

  task automatic check_result();
    flight_t     key;
    logic [135:0] expected;
    int          measured;

    if (in_flight.size() == 0) begin
      fail($sformatf("result tag 0x%04h with no key in flight", res_tag));
      return;
    end
    key = in_flight.pop_front();
    measured = int'(cycle - key.edge_index - 1);
    if (measured > latency_max)
      latency_max = measured;
    results_checked++;
    if (window_on)
      window_results++;

    if (res_tag != key.tag)
      fail($sformatf("result tag 0x%04h, expected 0x%04h (order or loss)", res_tag, key.tag));
    if (measured != latency)
      fail($sformatf("tag 0x%04h latency %0d, expected %0d", key.tag, measured, latency));

    if (key.miss)
      expected = '0;
    else
      expected = key_image[key.table_index][key.index];
    if (res_hit != expected[28] || res_action != expected[27:12] || res_index != expected[11:0] ||
        expected[31:29] != 3'b000)
      fail($sformatf("tag 0x%04h key %0d table %0d: hit %0d action 0x%04h index %0d, expected %0d 0x%04h %0d",
                     key.tag, key.index, key.table_index, res_hit, res_action, res_index,
                     expected[28], expected[27:12], expected[11:0]));
    if (!res_hit && (res_action != 0 || res_index != 0))
      fail($sformatf("tag 0x%04h: miss with action 0x%04h index %0d", key.tag, res_action, res_index));
  endtask

  always @(posedge clk) begin
    bit offer;

    // Results are judged only after a core reset has acted, because the
    // result register powers up at random in a gate-level run.
    if (res_valid && reset_acted)
      check_result();
    else if (in_flight.size() > 0 && cycle - in_flight[0].edge_index - 1 > latency) begin
      fail($sformatf("no result for tag 0x%04h accepted at edge %0d", in_flight[0].tag, in_flight[0].edge_index));
      void'(in_flight.pop_front());
    end

    // A core reset drops every key in flight
    if (!rst_n) begin
      dropped += in_flight.size();
      in_flight.delete();
      reset_acted = 1'b1;
    end

    // acceptance
    if (key_valid && key_ready) begin
      if (!rst_n)
        fail("key accepted while rst_n is low");
      in_flight.push_back('{key_tag, bus_index, key_table, expect_miss, cycle});
      accepted++;
    end

    // key_ready rules
    if (key_ready && link_closed)
      fail("key_ready high while the link must be closed");
    if (watch_ready && key_ready && ready_rise_edge < 0)
      ready_rise_edge = cycle;
    if (rst_n && lookup_on && !key_ready) begin
      ready_low_run++;
      if (ready_low_run == 1) begin
        bubbles++;
        bubble_edge.push_back(cycle);
        bubble_time.push_back($realtime);
        if (bubbles > commits_started)
          fail("key_ready low with no commit pending");
        if (tables_follow)
          key_table++;
      end else if (ready_low_run == 2)
        fail("key_ready low for more than one cycle for a bubble");
    end else
      ready_low_run = 0;

    // MBIST done
    if (!mbist_done)
      done_seen = 1'b0;
    else if (!done_seen) begin
      done_seen = 1'b1;
      done_rise_edge = cycle;
    end

    // next offer; a refused key is replaced, which the parser may do
    case (key_mode)
      1: offer = 1'b1;
      2: begin
        if (gap_left > 0) begin
          gap_left--;
          offer = 1'b0;
        end else begin
          offer = 1'b1;
          if (key_valid && key_ready)
            burst_left--;
          if (burst_left <= 0) begin
            gap_left   = 1 + int'($urandom % 24);
            burst_left = 1 + int'($urandom % 12);
            offer      = 1'b0;
          end
        end
      end
      default: offer = 1'b0;
    endcase

    if (offer && key_count > 0) begin
      key_valid <= 1'b1;
      key_data  <= key_image[0][key_next][135:32];
      key_tag   <= tag_next;
      bus_index <= key_next;
      tag_next  = tag_next + 1;
      key_next  = (key_next + 1) % key_count;
    end else begin
      key_valid <= 1'b0;
      key_data  <= {$urandom, $urandom, $urandom, $urandom};
      key_tag   <= 16'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // Interface assertions
  // --------------------------------------------------------------------------

  key_ready_in_reset: assert property (@(posedge clk) !rst_n |-> !key_ready)
    else begin $display("BENCH FAIL cycle %0d: key_ready high while rst_n is low", cycle); fails++; end

  result_after_reset: assert property (@(posedge clk) !rst_n |=> !res_valid)
    else begin $display("BENCH FAIL cycle %0d: res_valid after an edge with rst_n low", cycle); fails++; end

  done_after_reset: assert property (@(posedge clk) !rst_n |=> !mbist_done)
    else begin $display("BENCH FAIL cycle %0d: mbist_done after an edge with rst_n low", cycle); fails++; end

  // The result register powers up at random in a gate-level run, so the
  // fields are judged from the first core reset on.
  miss_fields: assert property (@(posedge clk) reset_acted && res_valid && !res_hit |-> res_action == 0 && res_index == 0)
    else begin $display("BENCH FAIL cycle %0d: miss with nonzero action or index", cycle); fails++; end

  axi_in_reset: assert property (@(posedge clk)
      !ctl_rst_n |-> !(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
    else begin $display("BENCH FAIL cycle %0d: AXI ready or valid high while ctl_rst_n is low", cycle); fails++; end

  // Compared at the next control edge, two core edges on
  b_held: assert property (@(posedge clk)
      $past(ctl_clk_en && ctl_rst_n && axi_bvalid && !axi_bready, 2) && ctl_rst_n |->
      axi_bvalid && axi_bresp == $past(axi_bresp, 2))
    else begin $display("BENCH FAIL cycle %0d: write response changed before its handshake", cycle); fails++; end

  r_held: assert property (@(posedge clk)
      $past(ctl_clk_en && ctl_rst_n && axi_rvalid && !axi_rready, 2) && ctl_rst_n |->
      axi_rvalid && axi_rresp == $past(axi_rresp, 2) && axi_rdata == $past(axi_rdata, 2))
    else begin $display("BENCH FAIL cycle %0d: read response changed before its handshake", cycle); fails++; end

  write_codes: assert property (@(posedge clk) axi_bvalid |-> (axi_bresp == OKAY || axi_bresp == SLVERR))
    else begin $display("BENCH FAIL cycle %0d: write response other than OKAY or SLVERR", cycle); fails++; end

  read_codes: assert property (@(posedge clk) axi_rvalid |-> (axi_rresp == OKAY || axi_rresp == SLVERR))
    else begin $display("BENCH FAIL cycle %0d: read response other than OKAY or SLVERR", cycle); fails++; end

  // --------------------------------------------------------------------------
  // Bring-up steps
  // --------------------------------------------------------------------------

  task automatic power_up();
    @(negedge clk);
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(6);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(2);
    check(!key_ready, "key_ready high after power-up reset");
    check(!mbist_done, "mbist_done high after power-up reset");
  endtask

  task automatic read_identity();
    logic [31:0] id;
    read_reg(ID_OFFSET, id);
    check(id[31:8] == 24'h4F5001, $sformatf("ID reads 0x%08h", id));
    rule_stages = int'(id[7:0]);
    if (rule_stages < 6 || rule_stages > 10) begin
      fail($sformatf("RULE_STAGES %0d outside 6 to 10", rule_stages));
      rule_stages = 8;
    end
    latency = 16 + 2 * rule_stages;
  endtask

  task automatic check_reset_map();
    expect_reg(CTRL_OFFSET, 32'h0);
    expect_reg(STATUS_OFFSET, 32'h0);
    expect_reg(TARGET_OFFSET, 32'h0);
    expect_reg(ADDR_OFFSET, 32'h0);
    expect_reg(COMMIT_OFFSET, 32'h0);
    expect_reg(FAIL_OFFSET, 32'h0);
  endtask

  task automatic wait_mbist_done(longint request_edge, int limit, output int cycles);
    int waited = 0;
    while (!(done_seen && done_rise_edge > request_edge)) begin
      @(negedge clk);
      if (++waited > limit + 200) begin
        fail("watchdog: MBIST did not finish");
        finish_run();
      end
    end
    cycles = int'(done_rise_edge - 1 - request_edge);
    check(cycles <= limit, $sformatf("MBIST took %0d cycles, limit %0d", cycles, limit));
  endtask

  task automatic pulse_mbist_pin(output longint request_edge);
    @(negedge clk);
    mbist_start = 1'b1;
    request_edge = cycle;
    wait_cycles(3);
    mbist_start = 1'b0;
  endtask

  // Request a run from the pin or CTRL, wait and check the fail mask
  task automatic run_mbist(bit from_pin, logic [31:0] expected_mask, bit print_figure);
    longint    request_edge;
    response_t response;
    int        cycles;
    logic [31:0] status;

    lookup_on = 1'b0;
    if (from_pin)
      pulse_mbist_pin(request_edge);
    else begin
      write_register(CTRL_OFFSET, 32'h2, OKAY, 4'hF, response);
      request_edge = effect_edge(response);
    end
    wait_mbist_done(request_edge, MBIST_LIMIT, cycles);
    if (print_figure)
      $display("FIGURE mbist_cycles %0d", cycles);
    else
      $display("MBIST finished after %0d cycles", cycles);

    wait_cycles(1);
    check(mbist_fail == (expected_mask != 0),
          $sformatf("mbist_fail %0d, expected mask 0x%08h", mbist_fail, expected_mask));
    expect_reg(FAIL_OFFSET, expected_mask);
    read_reg(STATUS_OFFSET, status);
    check(status[STATUS_MBIST_BUSY] == 1'b0, "STATUS.MBIST_BUSY set after the run");
    check(status[STATUS_MBIST_DONE] == 1'b1, "STATUS.MBIST_DONE clear after the run");
    check(status[STATUS_MBIST_FAIL] == (expected_mask != 0), "STATUS.MBIST_FAIL wrong after the run");
    expect_reg(CTRL_OFFSET, 32'h0, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Table updates
  // --------------------------------------------------------------------------

  function automatic int target_words(logic [7:0] target);
    if (target == 8'h00)
      return 1;
    if (target <= 8'h06)
      return 2;
    return 8;
  endfunction

  function automatic bit target_defined(logic [7:0] target);
    return target <= 8'h06 || (target >= 8'h10 && int'(target) < 16 + rule_stages);
  endfunction

  // Queue the whole update at once. The slave takes the writes in order and
  // holds them while an earlier update is busy.
  task automatic commit_update(logic [271:0] line, logic [1:0] expected, output response_t commit_response);
    logic [7:0] target = line[271:264];
    int         first  = writes_issued;
    int         words  = target_words(target);
    response_t  response;

    for (int w = 0; w < words; w++)
      write_start(DATA_OFFSET + 8'(4 * w), line[32 * w +: 32]);
    write_start(TARGET_OFFSET, 32'(target));
    write_start(ADDR_OFFSET, 32'(line[263:256]));
    if (expected == OKAY)
      commits_started++;
    write_start(COMMIT_OFFSET, 32'h1);
    for (int i = first; i < writes_issued - 1; i++) begin
      write_wait(i, response);
      check(response.resp == OKAY, $sformatf("update target 0x%02h: write %0d response %0d", target, i - first,
                                             response.resp));
    end
    write_wait(writes_issued - 1, commit_response);
    check(commit_response.resp == expected, $sformatf("commit to target 0x%02h at 0x%02h: response %0d, expected %0d",
                                                      target, line[263:256], commit_response.resp, expected));
  endtask

  task automatic load_updates(ref logic [271:0] image [MAX_UPDATES], input int count);
    response_t response;
    for (int i = 0; i < count; i++) begin
      if (!target_defined(image[i][271:264]))
        fail($sformatf("update line %0d has undefined target 0x%02h", i, image[i][271:264]));
      commit_update(image[i], OKAY, response);
    end
  endtask

  // Writes are held while UPD_BUSY is set, from the commit until the bubble
  // has left the last rule stage, and busy falls within BUSY_LIMIT cycles.
  // awready at the control edges shows both.
  task automatic check_busy_time(longint commit_edge, longint bubble);
    longint rise = -1;
    while (cycle <= commit_edge + BUSY_LIMIT + 4)
      @(negedge clk);
    for (longint e = commit_edge + 2; e <= bubble + 14 + 2 * rule_stages; e += 2)
      check(!awready_history[e % HISTORY] && !wready_history[e % HISTORY],
            $sformatf("write ready at edge %0d, commit at %0d, bubble at %0d", e, commit_edge, bubble));
    for (longint e = commit_edge + 1; e <= commit_edge + BUSY_LIMIT + 2 && rise < 0; e++)
      if (awready_history[e % HISTORY])
        rise = e;
    check(rise >= 0, $sformatf("writes still held %0d cycles after the commit at edge %0d", BUSY_LIMIT + 2,
                               commit_edge));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_reg(STATUS_OFFSET, status);
      if (++polls > 100) begin
        fail("watchdog: UPD_BUSY never fell");
        finish_run();
      end
    end while (status[STATUS_UPD_BUSY]);
  endtask

  // Set LOOKUP_EN and check that key_ready rises in the first cycle after
  // the control edge that takes the write
  task automatic open_link();
    response_t response;
    longint    set_edge;

    ready_rise_edge = -1;
    watch_ready     = 1'b1;
    link_closed     = 1'b0;
    write_register(CTRL_OFFSET, 32'h1, OKAY, 4'hF, response);
    wait_cycles(2);
    watch_ready = 1'b0;
    set_edge = effect_edge(response);
    // LOOKUP_EN sits in the core domain, and the core may take the control
    // write one core edge after the control edge, so two edges are allowed.
    check(ready_rise_edge == set_edge + 1 || ready_rise_edge == set_edge + 2,
          $sformatf("LOOKUP_EN written at edge %0d, key_ready first high at edge %0d", set_edge, ready_rise_edge));
    lookup_on = 1'b1;
  endtask

  task automatic start_keys(int mode);
    @(negedge clk);
    key_mode = mode;
  endtask

  task automatic stop_keys();
    @(negedge clk);
    key_mode = 0;
  endtask

  task automatic drain();
    int waited = 0;
    while (in_flight.size() > 0) begin
      @(negedge clk);
      if (++waited > 4 * latency) begin
        fail("keys still in flight after the drain time");
        return;
      end
    end
    wait_cycles(2);
  endtask

  // --------------------------------------------------------------------------
  // Macro clocks and chip enables
  // --------------------------------------------------------------------------

  int clock_mark  [$];
  int enable_mark [$];

  task automatic mark_macros();
    clock_mark  = pcl_sram_fault_pkg::clock_count;
    enable_mark = pcl_sram_fault_pkg::enable_count;
    check(clock_mark.size() == 13 + rule_stages,
          $sformatf("%0d macro models registered, expected %0d", clock_mark.size(), 13 + rule_stages));
  endtask

  // With no slot in flight, no update and no MBIST run, the root gates and
  // the key input gates are closed, so no macro sees a clock edge
  task automatic check_macros_idle(string when);
    foreach (clock_mark[i])
      if (pcl_sram_fault_pkg::clock_count[i] != clock_mark[i])
        fail($sformatf("%s: %0d clock edges at %s with no slot in flight", when,
                       pcl_sram_fault_pkg::clock_count[i] - clock_mark[i], pcl_sram_fault_pkg::macro_path[i]));
  endtask

  // Cleared tables hold no node and no rule, so a key reads only the DIT
  task automatic check_tree_rule_unread(string when);
    foreach (enable_mark[i])
      if (pcl_sram_fault_pkg::macro_width[i] != 32 && pcl_sram_fault_pkg::enable_count[i] != enable_mark[i])
        fail($sformatf("%s: chip enable of %s high at %0d edges with no rule or node to read", when,
                       pcl_sram_fault_pkg::macro_path[i], pcl_sram_fault_pkg::enable_count[i] - enable_mark[i]));
  endtask

  // --------------------------------------------------------------------------
  // Write timing of updates
  // --------------------------------------------------------------------------

  // Check every macro write logged since the batch began against the
  // bubble edges: DIT at the bubble, Tkf at +2k, Tkr at +14-2k, rule
  // stage j at +14+2j, each at the committed address and data.
  task automatic check_write_log(ref logic [271:0] image [MAX_UPDATES], input int first_line, input int count,
                                 input int first_bubble, output int tree_ids [2][6], output int rule_id, output int dit_id);
    int used [$];

    dit_id  = -1;
    rule_id = -1;
    foreach (tree_ids[copy, k])
      tree_ids[copy][k] = -1;

    foreach (pcl_sram_fault_pkg::write_log[i])
      used.push_back(0);

    for (int u = 0; u < count; u++) begin
      logic [271:0] line    = image[first_line + u];
      logic [7:0]   target  = line[271:264];
      int           address = int'(line[263:256]);
      realtime      bubble;
      int           wanted [$];
      int           width;

      if (first_bubble + u >= bubble_edge.size()) begin
        fail($sformatf("update %0d: no bubble seen", first_line + u));
        continue;
      end
      bubble = bubble_time[first_bubble + u];
      if (target == 8'h00) begin
        wanted.push_back(0);
        width = 32;
      end else if (target <= 8'h06) begin
        wanted.push_back(2 * int'(target));
        wanted.push_back(14 - 2 * int'(target));
        width = 64;
      end else begin
        wanted.push_back(14 + 2 * (int'(target) - 15));
        width = 256;
      end

      foreach (wanted[n]) begin
        int found = -1;
        foreach (pcl_sram_fault_pkg::write_log[i]) begin
          pcl_sram_fault_pkg::write_entry_t entry = pcl_sram_fault_pkg::write_log[i];
          if (!used[i] && found < 0 && pcl_sram_fault_pkg::macro_width[entry.id] == width &&
              cycles_between(bubble, entry.time_ns) == wanted[n])
            found = i;
        end
        if (found < 0) begin
          fail($sformatf("update %0d target 0x%02h: no %0d-bit write at bubble + %0d", first_line + u, target, width,
                         wanted[n]));
          continue;
        end
        used[found] = 1;
        begin
          pcl_sram_fault_pkg::write_entry_t entry = pcl_sram_fault_pkg::write_log[found];
          logic [255:0] mask = (width == 256) ? '1 : ((256'(1) << width) - 1);
          if (entry.addr != address || (entry.data & mask) != (line[255:0] & mask))
            fail($sformatf("update %0d target 0x%02h: wrote address 0x%02h data 0x%0h, committed 0x%02h 0x%0h",
                           first_line + u, target, entry.addr, entry.data & mask, address, line[255:0] & mask));
          if (target == 8'h00)
            dit_id = entry.id;
          else if (target <= 8'h06) begin
            // the forward copy is written at +2k
            tree_ids[(wanted[n] == 2 * int'(target)) ? 0 : 1][int'(target) - 1] = entry.id;
            if (n == 1 && tree_ids[0][int'(target) - 1] == entry.id)
              fail($sformatf("update %0d: both tree copies written in the same macro", first_line + u));
          end else if (int'(target) - 15 == rule_stages)
            rule_id = entry.id;
        end
      end
    end

    foreach (used[i])
      if (!used[i])
        fail($sformatf("unexpected write to %s at 0x%02h", pcl_sram_fault_pkg::macro_path[pcl_sram_fault_pkg::write_log[i].id],
                       pcl_sram_fault_pkg::write_log[i].addr));
  endtask

  // --------------------------------------------------------------------------
  // Common start of every run
  // --------------------------------------------------------------------------

  task automatic bring_up(bit mbist_from_pin);
    power_up();
    read_identity();
    check_reset_map();
    run_mbist(mbist_from_pin, 32'h0, 1'b1);
  endtask

  task automatic load_and_open();
    load_updates(update_image, update_count);
    key_table = 0;
    open_link();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Keys in bursts with idle gaps, so that the first key after idle is
  // checked many times
  task automatic test_small();
    read_set("small");
    bring_up(1'b0);
    load_and_open();
    start_keys(2);
    wait_cycles(1500);
    stop_keys();
    drain();
    start_keys(1);
    wait_cycles(300);
    stop_keys();
    drain();
  endtask

  task automatic test_catchall();
    read_set("catchall");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    wait_cycles(600);
    start_keys(2);
    wait_cycles(600);
    stop_keys();
    drain();
  endtask

  // Directed set for the cut logic: keys at full rate through every
  // stage-half's field selects
  task automatic test_cuts();
    read_set("cuts");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    wait_cycles(key_count + 100);
    stop_keys();
    drain();
  endtask

  // Second directed set: every cut select and the key bits of the late
  // rule stages, with keys that miss by one bit
  task automatic test_directed();
    read_set("directed");
    bring_up(1'b0);
    load_and_open();
    start_keys(1);
    wait_cycles(key_count + 100);
    stop_keys();
    drain();

    // Unused fields over the same image
    read_updates(case_file("directed", "updates_unused.hex"), update_image, update_count);
    read_keys(case_file("directed", "keys_unused.hex"), 0);
    $display("case set directed, unused fields: %0d updates, %0d keys", update_count, key_count);
    load_updates(update_image, update_count);
    key_next = 0;
    start_keys(1);
    wait_cycles(key_count + 100);
    stop_keys();
    drain();
  endtask

  task automatic test_workload();
    realtime load_start, load_end, idle_start, idle_end;
    int      window = 2000;
    longint  first_edge;

    read_set("workload");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    while (results_checked == 0)
      @(negedge clk);
    wait_cycles(16);

    window_results = 0;
    first_edge = cycle;
    load_start = $realtime;
    window_on  = 1'b1;
    wait_cycles(window);
    window_on  = 1'b0;
    load_end   = $realtime;
    $display("FIGURE lookups %0d", window_results);
    $display("FIGURE cycles %0d", int'(cycle - first_edge));

    stop_keys();
    drain();
    wait_cycles(16);
    idle_start = $realtime;
    mark_macros();
    wait_cycles(window);
    check_macros_idle("idle window");
    idle_end = $realtime;

    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE rule_stages %0d", rule_stages);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // Back-to-back updates during full-rate traffic. Each key is checked
  // against the table of the bubbles seen before it was accepted.
  task automatic test_update();
    response_t response;
    int        tree_ids [2][6];
    int        rule_id;
    int        dit_id;
    int        first_bubble;
    longint    commit_edges [$];

    read_batch_set("update");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    wait_cycles(100);

    @(negedge clk);
    tables_follow = 1'b1;
    first_bubble  = bubbles;
    pcl_sram_fault_pkg::write_log.delete();
    pcl_sram_fault_pkg::log_on = 1'b1;
    for (int u = 0; u < batch_count; u++) begin
      commit_update(batch_image[u], OKAY, response);
      commit_edges.push_back(effect_edge(response));
    end
    wait_cycles(BUSY_LIMIT + 20);
    pcl_sram_fault_pkg::log_on = 1'b0;
    check(bubbles - first_bubble == batch_count,
          $sformatf("%0d bubbles seen for %0d commits", bubbles - first_bubble, batch_count));
    foreach (commit_edges[u])
      if (first_bubble + u < bubble_edge.size())
        check(bubble_edge[first_bubble + u] > commit_edges[u] && bubble_edge[first_bubble + u] <= commit_edges[u] + BUSY_LIMIT,
              $sformatf("update %0d: bubble at edge %0d, commit at edge %0d", u, bubble_edge[first_bubble + u],
                        commit_edges[u]));
    check_write_log(batch_image, 0, batch_count, first_bubble, tree_ids, rule_id, dit_id);
    foreach (commit_edges[u])
      if (first_bubble + u < bubble_edge.size())
        check_busy_time(commit_edges[u], bubble_edge[first_bubble + u]);

    wait_cycles(200);
    stop_keys();
    drain();
    check(key_table == batch_count, $sformatf("keys ended on table %0d of %0d", key_table, batch_count));
  endtask

  // Find macros by a logged update, then inject one stuck bit at a time
  task automatic test_mbist_fault();
    response_t    response;
    logic [271:0] probe [MAX_UPDATES];
    int           tree_ids [2][6];
    int           rule_id;
    int           dit_id;
    int           first_bubble;
    logic [31:0]  status;

    read_set("small");
    bring_up(1'b0);

    // Updates to the DIT, tree stage 4 and the last rule stage over cleared
    // tables, which still give no hit, with keys offered to show the bubbles
    probe[0] = {8'h00, 8'h11, 224'h0, 32'h0010_0123};
    probe[1] = {8'h04, 8'h22, 192'h0, 64'h0000_0000_000A_5001};
    probe[2] = {8'(15 + rule_stages), 8'h33, 19'h0, 1'b1, 12'h7FF, 16'hBEEF, 208'h0};
    expect_miss = 1'b1;
    open_link();
    start_keys(1);
    wait_cycles(20);
    first_bubble = bubbles;
    pcl_sram_fault_pkg::write_log.delete();
    pcl_sram_fault_pkg::log_on = 1'b1;
    for (int u = 0; u < 3; u++)
      commit_update(probe[u], OKAY, response);
    wait_cycles(BUSY_LIMIT + 20);
    pcl_sram_fault_pkg::log_on = 1'b0;
    check_write_log(probe, 0, 3, first_bubble, tree_ids, rule_id, dit_id);
    stop_keys();
    drain();
    if (tree_ids[1][3] < 0 || rule_id < 0 || dit_id < 0) begin
      fail("macros for fault injection not found");
      return;
    end
    $display("fault sites: %s, %s, %s", pcl_sram_fault_pkg::macro_path[tree_ids[1][3]],
             pcl_sram_fault_pkg::macro_path[rule_id], pcl_sram_fault_pkg::macro_path[dit_id]);

    pcl_sram_fault_pkg::set_fault(pcl_sram_fault_pkg::macro_path[tree_ids[1][3]], 8'h5C, 41, 1'b1);
    run_mbist(1'b0, 32'(1) << 10, 1'b0);
    pcl_sram_fault_pkg::set_fault(pcl_sram_fault_pkg::macro_path[rule_id], 8'hE1, 250, 1'b0);
    run_mbist(1'b1, 32'(1) << (12 + rule_stages), 1'b0);
    pcl_sram_fault_pkg::set_fault(pcl_sram_fault_pkg::macro_path[dit_id], 8'h00, 31, 1'b1);
    run_mbist(1'b0, 32'h1, 1'b0);
    pcl_sram_fault_pkg::clear_fault();
    run_mbist(1'b1, 32'h0, 1'b0);

    // A core reset clears the result
    pcl_sram_fault_pkg::set_fault(pcl_sram_fault_pkg::macro_path[dit_id], 8'h80, 3, 1'b1);
    run_mbist(1'b1, 32'h1, 1'b0);
    pcl_sram_fault_pkg::clear_fault();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(4);
    check(!mbist_done && !mbist_fail, "MBIST result kept over a core reset");
    expect_reg(FAIL_OFFSET, 32'h0);
    read_reg(STATUS_OFFSET, status);
    check(status[4:2] == 3'b000, $sformatf("STATUS 0x%08h after a core reset", status));
  endtask

  // Pin request in traffic, with the link closed after the request edge
  task automatic request_in_traffic(output longint request_edge, output int accepted_before);
    @(negedge clk);
    lookup_on    = 1'b0;
    mbist_start  = 1'b1;
    request_edge = cycle;
    @(negedge clk);
    link_closed     = 1'b1;
    accepted_before = accepted;
  endtask

  // MBIST from the pin in mid-traffic
  task automatic test_mbist_traffic();
    longint    request_edge;
    int        cycles;
    int        accepted_before;
    longint    second_request;
    int        late;
    int        seen;
    realtime   bubble;
    response_t response;
    logic [31:0] status;

    read_set("small");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    wait_cycles(120);

    // Keys accepted up to the request edge must complete
    request_in_traffic(request_edge, accepted_before);

    // Pending or running: LOOKUP_EN and commits are refused
    write_reg(CTRL_OFFSET, 32'h1, SLVERR);
    mbist_start = 1'b0;
    expect_reg(CTRL_OFFSET, 32'h0, 32'h1);
    read_reg(STATUS_OFFSET, status);
    check(status[STATUS_MBIST_BUSY], "STATUS.MBIST_BUSY clear after a request");
    check(!status[STATUS_MBIST_DONE], "STATUS.MBIST_DONE set while a run is pending");
    commit_update(update_image[0], SLVERR, response);
    read_reg(STATUS_OFFSET, status);
    check(!status[STATUS_UPD_BUSY], "UPD_BUSY set by a refused commit");

    // A second request while running is ignored
    wait_cycles(600);
    pulse_mbist_pin(second_request);
    drain();
    check(accepted == accepted_before, "key accepted after the MBIST request");
    wait_mbist_done(request_edge, MBIST_LIMIT + latency + 2, cycles);
    $display("MBIST in traffic finished after %0d cycles", cycles);
    check(!mbist_fail, "mbist_fail after a run in traffic");

    // The link stays closed until LOOKUP_EN is written
    mark_macros();
    wait_cycles(100);
    check_macros_idle("after MBIST");
    expect_reg(CTRL_OFFSET, 32'h0, 32'h1);

    // One write with LOOKUP_EN and MBIST_START starts a run and leaves the link closed
    write_register(CTRL_OFFSET, 32'h3, OKAY, 4'hF, response);
    request_edge = effect_edge(response);
    read_reg(STATUS_OFFSET, status);
    check(status[STATUS_MBIST_BUSY], "no MBIST run after CTRL = 3");
    wait_mbist_done(request_edge, MBIST_LIMIT, cycles);
    check(!mbist_fail, "mbist_fail after a run from CTRL = 3");
    wait_cycles(20);
    expect_reg(CTRL_OFFSET, 32'h0, 32'h1);

    // Cleared tables give no hit in either flow
    @(negedge clk);
    expect_miss = 1'b1;
    mark_macros();
    accepted_before = accepted;
    open_link();
    wait_cycles(100);
    check(accepted - accepted_before > 50, "too few keys over the cleared tables");
    check_tree_rule_unread("keys over cleared tables");

    // A request while a bubble is in flight waits for its last write
    late = -1;
    for (int i = 0; i < update_count && late < 0; i++)
      if (update_image[i][271:264] == 8'(15 + rule_stages))
        late = i;
    if (late < 0) begin
      fail("no update to the last rule stage in the small set");
      return;
    end
    seen = bubbles;
    pcl_sram_fault_pkg::write_log.delete();
    pcl_sram_fault_pkg::log_on = 1'b1;
    commit_update(update_image[late], OKAY, response);
    while (bubbles == seen)
      @(negedge clk);
    bubble = bubble_time[bubble_time.size() - 1];
    lookup_on = 1'b0;
    pulse_mbist_pin(request_edge);
    link_closed = 1'b1;
    wait_mbist_done(request_edge, MBIST_LIMIT + latency + 2, cycles);
    pcl_sram_fault_pkg::log_on = 1'b0;
    check(!mbist_fail, "mbist_fail after a run requested during an update");
    if (pcl_sram_fault_pkg::write_log.size() == 0)
      fail("no macro write after a request during an update");
    else begin
      pcl_sram_fault_pkg::write_entry_t entry = pcl_sram_fault_pkg::write_log[0];
      check(pcl_sram_fault_pkg::macro_width[entry.id] == 256 && entry.addr == int'(update_image[late][263:256]) &&
            entry.data == update_image[late][255:0] && cycles_between(bubble, entry.time_ns) == 14 + 2 * rule_stages,
            $sformatf("first write after a request during an update: %s at 0x%02h, %0d cycles after the bubble",
                      pcl_sram_fault_pkg::macro_path[entry.id], entry.addr, cycles_between(bubble, entry.time_ns)));
    end
    stop_keys();
    drain();
  endtask

  // Core reset alone: in traffic, during an update, as a one-cycle pulse,
  // during MBIST
  task automatic core_reset_pulse(int length);
    lookup_on   = 1'b0;
    rst_n       = 1'b0;
    wait_cycles(length);
    rst_n       = 1'b1;
    link_closed = 1'b1;
  endtask

  task automatic check_aborted(bit expected);
    logic [31:0] status;
    read_reg(STATUS_OFFSET, status);
    check(status[STATUS_UPD_BUSY] == 1'b0, "UPD_BUSY set after a core reset");
    check(status[STATUS_UPD_ABORTED] == expected,
          $sformatf("UPD_ABORTED %0d after a core reset, expected %0d", status[STATUS_UPD_ABORTED], expected));
    if (expected) begin
      read_reg(STATUS_OFFSET, status);
      check(status[STATUS_UPD_ABORTED] == 1'b0, "UPD_ABORTED not cleared by its read");
    end
  endtask

  task automatic test_core_reset();
    response_t   response;
    logic [31:0] status;
    int          index;
    longint      seen;
    longint      request_edge;

    read_batch_set("update");
    bring_up(1'b1);
    load_and_open();
    start_keys(1);
    wait_cycles(80);

    // In traffic, with a STATUS read and a refused commit inside the reset
    @(negedge clk);
    lookup_on = 1'b0;
    rst_n     = 1'b0;
    wait_cycles(4);
    read_reg(STATUS_OFFSET, status);
    check(status[STATUS_CORE_RESET], "STATUS.CORE_RESET clear while rst_n is low");
    commit_update(update_image[0], SLVERR, response);
    read_reg(STATUS_OFFSET, status);
    check(!status[STATUS_UPD_BUSY], "UPD_BUSY set by a commit in core reset");
    rst_n       = 1'b1;
    link_closed = 1'b1;
    wait_cycles(10);
    expect_reg(CTRL_OFFSET, 32'h0, 32'h1);
    read_reg(STATUS_OFFSET, status);
    check(status[5:0] == 6'b000000, $sformatf("STATUS 0x%08h after a core reset in traffic", status));
    check(in_flight.size() == 0, "keys in flight survived the reset");
    open_link();
    wait_cycles(80);

    // During an update: abort, status, repeat
    @(negedge clk);
    tables_follow = 1'b1;
    seen = bubbles;
    commit_update(batch_image[0], OKAY, response);
    while (bubbles == seen)
      @(negedge clk);
    tables_follow = 1'b0;
    wait_cycles(6);
    core_reset_pulse(2);
    check_aborted(1'b1);
    commit_update(batch_image[0], OKAY, response);
    wait_not_busy();
    check_aborted(1'b0);
    @(negedge clk);
    key_table = 1;
    open_link();
    wait_cycles(80);

    // One-cycle pulse at an edge without a control edge
    @(negedge clk);
    tables_follow = 1'b1;
    seen = bubbles;
    commit_update(batch_image[1], OKAY, response);
    while (bubbles == seen)
      @(negedge clk);
    tables_follow = 1'b0;
    wait_cycles(4);
    while (ctl_clk_en)
      @(negedge clk);
    check(ctl_clk_en == 1'b0, "bench: pulse not placed before a core-only edge");
    core_reset_pulse(1);
    write_reg(DATA_OFFSET, 32'h1234_5678);
    check_aborted(1'b1);
    commit_update(batch_image[1], OKAY, response);
    wait_not_busy();
    @(negedge clk);
    key_table = 2;
    open_link();
    wait_cycles(80);

    // During MBIST: run aborted, result cleared
    lookup_on = 1'b0;
    pulse_mbist_pin(request_edge);
    link_closed = 1'b1;
    drain();
    wait_cycles(300);
    core_reset_pulse(3);
    wait_cycles(2);
    check(!mbist_done, "mbist_done after a core reset during MBIST");
    read_reg(STATUS_OFFSET, status);
    check(status[4:2] == 3'b000, $sformatf("STATUS 0x%08h after a core reset during MBIST", status));
    wait_cycles(300);
    check(!mbist_done, "aborted MBIST run finished");
    run_mbist(1'b1, 32'h0, 1'b0);
    @(negedge clk);
    expect_miss = 1'b1;
    open_link();
    wait_cycles(100);
    stop_keys();
    drain();
  endtask

  // Control reset alone: in traffic, and while a bubble is in flight
  // Falls in the middle of a control cycle and spans control_cycles edges
  task automatic ctl_reset_cycle(int control_cycles);
    while (ctl_clk_en)
      @(negedge clk);
    ctl_rst_n = 1'b0;
    wait_cycles(2 * control_cycles);
    ctl_rst_n = 1'b1;
  endtask

  task automatic test_ctl_reset();
    response_t   response;
    response_t   read_response;
    logic [31:0] status;
    int          write_index;
    int          read_index;
    int          tree_ids [2][6];
    int          rule_id;
    int          dit_id;
    int          first_bubble;
    longint      seen;
    longint      bubble;
    longint      release_edge;

    read_batch_set("update");
    bring_up(1'b1);
    load_updates(update_image, update_count);

    // Set UPD_ABORTED, UPD_TARGET and UPD_ADDR for the reset to clear. The
    // aborted update repeats a loaded word, so the tables stay whole.
    commit_update(update_image[update_count - 1], OKAY, response);
    wait_cycles(4);
    core_reset_pulse(2);
    link_closed = 1'b0;
    wait_cycles(50);
    for (int w = 0; w < 8; w++)
      write_reg(DATA_OFFSET + 8'(4 * w), 32'hA5A5_0000 + 32'(w));
    write_reg(TARGET_OFFSET, 32'h05);
    write_reg(ADDR_OFFSET, 32'h77);

    key_table = 0;
    open_link();
    start_keys(1);
    wait_cycles(60);

    // In traffic, with a write and a read offered as the reset falls
    @(negedge clk);
    while (ctl_clk_en)
      @(negedge clk);
    write_index = writes_issued;
    read_index  = reads_issued;
    write_start(DATA_OFFSET + 8'h08, 32'h0BAD_F00D);
    read_start(TARGET_OFFSET);
    wait_cycles(2);
    check(axi_awvalid && axi_wvalid && axi_arvalid, "bench: transfers not offered before the control reset");
    ctl_rst_n = 1'b0;
    wait_cycles(4);
    ctl_rst_n = 1'b1;
    release_edge = cycle + 1;
    write_wait(write_index, response);
    read_wait(read_index, read_response);
    check(aw_accept_edge == release_edge && w_accept_edge == release_edge,
          $sformatf("write offered through the control reset accepted at edges %0d and %0d, reset ended before %0d",
                    aw_accept_edge, w_accept_edge, release_edge));
    check(ar_accept_edge == release_edge,
          $sformatf("read offered through the control reset accepted at edge %0d, reset ended before %0d",
                    ar_accept_edge, release_edge));
    check(response.resp == OKAY && read_response.resp == OKAY, "transfers after the control reset refused");
    check(read_response.data == 32'h0, $sformatf("UPD_TARGET reads 0x%08h after the control reset", read_response.data));
    expect_reg(ADDR_OFFSET, 32'h0);
    expect_reg(CTRL_OFFSET, 32'h1, 32'h1);
    read_reg(STATUS_OFFSET, status);
    check(status[5:0] == 6'b000000, $sformatf("STATUS 0x%08h after the control reset", status));
    for (int w = 0; w < 8; w++)
      expect_reg(DATA_OFFSET + 8'(4 * w), (w == 2) ? 32'h0BAD_F00D : 32'hA5A5_0000 + 32'(w));
    wait_cycles(40);

    // While a bubble is in flight: a write offered right after the reset
    // waits until the bubble has left the last rule stage
    @(negedge clk);
    tables_follow = 1'b1;
    seen = bubbles;
    first_bubble = bubbles;
    pcl_sram_fault_pkg::write_log.delete();
    pcl_sram_fault_pkg::log_on = 1'b1;
    commit_update(batch_image[0], OKAY, response);
    while (bubbles == seen)
      @(negedge clk);
    bubble = bubble_edge[bubble_edge.size() - 1];
    write_index = writes_issued;
    write_start(DATA_OFFSET, 32'hDEAD_BEEF);
    ctl_reset_cycle(1);
    write_wait(write_index, response);
    check(response.resp == OKAY, "DATA0 write after the control reset refused");
    check(effect_edge(response) > bubble + 14 + 2 * rule_stages,
          $sformatf("DATA0 written at edge %0d while the bubble of edge %0d was in flight",
                    effect_edge(response), bubble));
    wait_cycles(BUSY_LIMIT);
    pcl_sram_fault_pkg::log_on = 1'b0;
    check_write_log(batch_image, 0, 1, first_bubble, tree_ids, rule_id, dit_id);
    expect_reg(DATA_OFFSET, 32'hDEAD_BEEF);
    tables_follow = 1'b0;
    wait_cycles(200);
    stop_keys();
    drain();
    check(key_table == 1, $sformatf("keys ended on table %0d", key_table));
  endtask

  // AXI4-Lite corner cases
  task automatic test_axi();
    response_t   response;
    response_t   first;
    response_t   second;
    logic [31:0] data;
    int          index;
    int          writes_before;
    logic [7:0]  bad_target [5];
    logic [7:0]  unmapped [4];

    read_set("small");
    bring_up(1'b1);

    // Byte strobes, each lane of every staging word
    for (int word = 0; word < 8; word++) begin
      write_reg(DATA_OFFSET + 8'(4 * word), 32'hFFFF_FFFF);
      write_reg(DATA_OFFSET + 8'(4 * word), 32'h1234_5678, OKAY, 4'b0101);
      expect_reg(DATA_OFFSET + 8'(4 * word), 32'hFF34_FF78);
      write_reg(DATA_OFFSET + 8'(4 * word), 32'h0000_0000, OKAY, 4'b1010);
      expect_reg(DATA_OFFSET + 8'(4 * word), 32'h0034_0078);
      write_reg(DATA_OFFSET + 8'(4 * word), 32'h0000_0000, OKAY, 4'b0000);
      expect_reg(DATA_OFFSET + 8'(4 * word), 32'h0034_0078);
    end
    write_reg(TARGET_OFFSET, 32'h0000_0003);
    write_reg(TARGET_OFFSET, 32'hFFFF_FF00, OKAY, 4'b1110);
    expect_reg(TARGET_OFFSET, 32'h0000_0003);
    write_reg(TARGET_OFFSET, 32'hFFFF_FFFF);
    expect_reg(TARGET_OFFSET, 32'h0000_001F);
    write_reg(ADDR_OFFSET, 32'hFFFF_FFFF);
    expect_reg(ADDR_OFFSET, 32'h0000_00FF);
    write_reg(CTRL_OFFSET, 32'hFFFF_FF01, OKAY, 4'b1110);
    expect_reg(CTRL_OFFSET, 32'h0);
    check(!key_ready, "CTRL write without byte 0 set LOOKUP_EN");

    // COMMIT without byte 0 strobed does nothing
    writes_before = pcl_sram_fault_pkg::total_writes();
    write_reg(TARGET_OFFSET, 32'h0);
    write_reg(COMMIT_OFFSET, 32'h0000_0101, OKAY, 4'b1110);
    expect_reg(STATUS_OFFSET, 32'h0, 32'h1);
    wait_cycles(BUSY_LIMIT);
    check(pcl_sram_fault_pkg::total_writes() == writes_before, "COMMIT without byte 0 wrote a macro");
    expect_reg(COMMIT_OFFSET, 32'h0);

    // Unmapped offsets and read-only registers
    unmapped = '{8'h1C, 8'h40, 8'h7C, 8'hFC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      read_reg(unmapped[i], data, SLVERR);
      check(data == 32'h0, $sformatf("unmapped offset 0x%02h reads 0x%08h", unmapped[i], data));
    end
    write_reg(ID_OFFSET, 32'h0, SLVERR);
    write_reg(STATUS_OFFSET, 32'hFFFF_FFFF, SLVERR);
    write_reg(FAIL_OFFSET, 32'hFFFF_FFFF, SLVERR);
    expect_reg(ID_OFFSET, {24'h4F5001, 8'(rule_stages)});
    expect_reg(STATUS_OFFSET, 32'h0000_0008);
    expect_reg(FAIL_OFFSET, 32'h0);

    // Commits to undefined targets
    bad_target = '{8'h07, 8'h0F, 8'(16 + rule_stages), 8'h1F, 8'h08};
    writes_before = pcl_sram_fault_pkg::total_writes();
    foreach (bad_target[i])
      commit_update({bad_target[i], 8'h40, 256'h1}, SLVERR, response);
    read_reg(STATUS_OFFSET, data);
    check(!data[STATUS_UPD_BUSY], "UPD_BUSY set by a refused commit");
    wait_cycles(BUSY_LIMIT);
    check(pcl_sram_fault_pkg::total_writes() == writes_before, "a refused commit wrote a macro");

    // Read and write in one control cycle: the read sees the old value
    write_reg(DATA_OFFSET + 8'h14, 32'h1111_1111);
    index = reads_issued;
    @(negedge clk);
    while (ctl_clk_en)
      @(negedge clk);
    write_start(DATA_OFFSET + 8'h14, 32'h2222_2222);
    read_start(DATA_OFFSET + 8'h14);
    read_wait(index, response);
    write_wait(writes_issued - 1, first);
    check(aw_accept_edge == ar_accept_edge, "bench: read and write not accepted in one control cycle");
    check(response.data == 32'h1111_1111, $sformatf("read beside a write returned 0x%08h", response.data));
    expect_reg(DATA_OFFSET + 8'h14, 32'h2222_2222);

    // Write response back-pressure: the next write waits for bready
    @(negedge clk);
    b_stall = 1'b1;
    index = writes_issued;
    write_start(DATA_OFFSET + 8'h18, 32'h3333_3333);
    write_start(DATA_OFFSET + 8'h18, 32'h4444_4444);
    wait_cycles(24);
    expect_reg(DATA_OFFSET + 8'h18, 32'h3333_3333);
    check(b_log.size() == index, "write response taken without bready");
    check(axi_bvalid, "write response dropped under back-pressure");
    b_stall = 1'b0;
    write_wait(index + 1, second);
    expect_reg(DATA_OFFSET + 8'h18, 32'h4444_4444);

    // Read response back-pressure: the next read waits for rready
    @(negedge clk);
    r_stall = 1'b1;
    index = reads_issued;
    read_start(DATA_OFFSET + 8'h14);
    read_start(DATA_OFFSET + 8'h18);
    write_start(DATA_OFFSET + 8'h14, 32'h5555_5555);
    wait_cycles(24);
    check(r_log.size() == index, "read response taken without rready");
    check(axi_rvalid && axi_rdata == 32'h2222_2222, "read response changed under back-pressure");
    r_stall = 1'b0;
    read_wait(index, first);
    read_wait(index + 1, second);
    check(first.data == 32'h2222_2222 && second.data == 32'h4444_4444,
          $sformatf("reads under back-pressure returned 0x%08h and 0x%08h", first.data, second.data));
    write_wait(writes_issued - 1, response);
    expect_reg(DATA_OFFSET + 8'h14, 32'h5555_5555);

    // Address before data, and data before address
    index = writes_issued;
    write_start(DATA_OFFSET + 8'h1C, 32'h6666_6666, 4'hF, 0, 5);
    write_wait(index, response);
    check(response.resp == OKAY, "write with late data refused");
    check(aw_accept_edge < w_accept_edge, "bench: address not ahead of data");
    expect_reg(DATA_OFFSET + 8'h1C, 32'h6666_6666);
    index = writes_issued;
    write_start(DATA_OFFSET + 8'h1C, 32'h7777_7777, 4'hF, 5, 0);
    write_wait(index, response);
    check(response.resp == OKAY, "write with late address refused");
    check(w_accept_edge < aw_accept_edge, "bench: data not ahead of address");
    expect_reg(DATA_OFFSET + 8'h1C, 32'h7777_7777);

    // A working update after all this: load and look up
    load_and_open();
    start_keys(2);
    wait_cycles(400);
    stop_keys();
    drain();
  endtask

  // CTRL writes near MBIST and core reset. Each case gives one line, so
  // that every case still reports when several fail.
  logic [31:0] landed_status = '0;
  int          landed_flight = 0;

  function automatic void note(ref string problems, input string text);
    problems = (problems == "") ? text : {problems, ", ", text};
  endfunction

  // Called between edges, where cycle is the next edge and ctl_clk_en says
  // whether that edge is a control edge
  function automatic longint control_edge_ahead(int lead);
    longint edge_index = cycle + lead;
    if (ctl_clk_en != (lead % 2 == 0))
      edge_index++;
    return edge_index;
  endfunction

  // Land a CTRL write at control edge effect with a STATUS read taken at the
  // same edge, and hold rst_n low at core edges effect + low_first to
  // effect + low_last when reset is set. The accept edges are checked, so a
  // misplaced write fails instead of passing unexamined.
  task automatic ctrl_write_at(longint effect, logic [31:0] data, bit reset, int low_first, int low_last,
                               output response_t response);
    int        write_index = writes_issued;
    int        read_index  = reads_issued;
    longint    last        = effect + 1;
    response_t read_response;

    if (reset && effect + low_last + 1 > last)
      last = effect + low_last + 1;
    check(effect >= cycle + 4 && (!reset || effect + low_first >= cycle),
          $sformatf("bench: CTRL write for edge %0d placed at edge %0d", effect, cycle));

    while (cycle <= last) begin
      rst_n = !(reset && cycle >= effect + low_first && cycle <= effect + low_last);
      if (cycle == effect - 4) begin
        check(ctl_clk_en, $sformatf("bench: edge %0d is not a control edge", effect));
        write_start(CTRL_OFFSET, data);
      end
      if (cycle == effect - 2)
        read_start(STATUS_OFFSET);
      if (cycle == effect + 1)
        landed_flight = in_flight.size();
      @(negedge clk);
    end
    rst_n = 1'b1;

    write_wait(write_index, response);
    read_wait(read_index, read_response);
    landed_status = read_response.data;
    check(aw_accept_edge == effect - 2 && w_accept_edge == effect - 2 && effect_edge(response) == effect &&
          ar_accept_edge == effect,
          $sformatf("bench: CTRL write for edge %0d accepted at %0d and %0d, effect at %0d, STATUS read at %0d",
                    effect, aw_accept_edge, w_accept_edge, effect_edge(response), ar_accept_edge));
  endtask

  // CTRL = 3 landed while MBIST_BUSY is 1: refused, LOOKUP_EN clear, and
  // mbist_done stays high after the one run
  task automatic check_refused_in_run(string label, longint effect, response_t response);
    string       problems  = "";
    bit          done_fell = 1'b0;
    logic [31:0] value;

    if (response.resp != SLVERR)
      note(problems, $sformatf("response %0d, expected SLVERR", response.resp));
    repeat (100) begin
      @(negedge clk);
      if (!mbist_done)
        done_fell = 1'b1;
    end
    if (done_fell)
      note(problems, "mbist_done fell after the run, so a second run started");
    read_reg(STATUS_OFFSET, value);
    if (value[STATUS_MBIST_BUSY] || !value[STATUS_MBIST_DONE] || value[STATUS_MBIST_FAIL])
      note(problems, $sformatf("STATUS 0x%08h 100 cycles after the run", value));
    read_reg(CTRL_OFFSET, value);
    if (value[0])
      note(problems, "LOOKUP_EN set");
    check(problems == "", $sformatf("%s, CTRL = 0x3 at edge %0d: %s", label, effect, problems));
  endtask

  // CTRL write at W with rst_n low at W + low_first to W + low_last. Core
  // reset at W, as STATUS.CORE_RESET shows it, must give SLVERR.
  task automatic ctrl_write_in_reset(string label, logic [31:0] data, int low_first, int low_last,
                                     logic [1:0] expected);
    response_t   response;
    logic [31:0] status;
    logic [31:0] control;
    longint      effect;
    string       problems = "";

    @(negedge clk);
    effect          = control_edge_ahead(8);
    ready_rise_edge = -1;
    watch_ready     = 1'b1;
    ctrl_write_at(effect, data, 1'b1, low_first, low_last, response);
    check(landed_status[STATUS_CORE_RESET] == (expected == SLVERR) && !landed_status[STATUS_MBIST_BUSY],
          $sformatf("bench: %s: STATUS 0x%08h at edge %0d", label, landed_status, effect));
    wait_cycles(40);
    watch_ready = 1'b0;

    if (response.resp != expected)
      note(problems, $sformatf("response %0d, expected %0d", response.resp, expected));
    if (ready_rise_edge >= 0)
      note(problems, $sformatf("key_ready high from edge W + %0d", ready_rise_edge - effect));
    read_reg(STATUS_OFFSET, status);
    if (status[STATUS_MBIST_BUSY])
      note(problems, "an MBIST run started");
    else if (status[5:0] != 6'b000000)
      note(problems, $sformatf("STATUS 0x%08h", status));
    read_reg(CTRL_OFFSET, control);
    if (control[0])
      note(problems, "LOOKUP_EN set");
    check(problems == "", $sformatf("%s, CTRL = 0x%0h at W = %0d: %s", label, data, effect, problems));

    // A failed case leaves no enable or run behind for the next one
    if (control[0])
      write_reg(CTRL_OFFSET, 32'h0);
    if (status[STATUS_MBIST_BUSY]) begin
      rst_n = 1'b0;
      wait_cycles(2);
      rst_n = 1'b1;
      wait_cycles(4);
    end
  endtask

  task automatic test_ctrl_write();
    response_t response;
    longint    request_edge;
    longint    effect;
    int        accepted_before;
    int        cycles;

    read_set("small");
    bring_up(1'b1);

    // Placement check with no reset: LOOKUP_EN set at W + 1
    @(negedge clk);
    effect          = control_edge_ahead(8);
    ready_rise_edge = -1;
    watch_ready     = 1'b1;
    ctrl_write_at(effect, 32'h1, 1'b0, 0, 0, response);
    watch_ready = 1'b0;
    check(response.resp == OKAY && !landed_status[STATUS_CORE_RESET] && ready_rise_edge == effect + 2,
          $sformatf("bench: CTRL = 0x1 at W = %0d answered %0d, STATUS 0x%08h, key_ready high from edge %0d",
                    effect, response.resp, landed_status, ready_rise_edge));
    write_reg(CTRL_OFFSET, 32'h0);
    wait_cycles(2);
    check(!key_ready, "key_ready high after CTRL = 0x0");

    // Core reset around the edge W where the write takes effect
    ctrl_write_in_reset("rst_n low at W - 6 to W + 4", 32'h1, -6, 4, SLVERR);
    ctrl_write_in_reset("rst_n low at W - 6 to W + 4", 32'h2, -6, 4, SLVERR);
    ctrl_write_in_reset("rst_n low at W - 1 and W", 32'h1, -1, 0, SLVERR);
    ctrl_write_in_reset("rst_n low at W", 32'h1, 0, 0, SLVERR);
    ctrl_write_in_reset("rst_n low at W - 1", 32'h1, -1, -1, SLVERR);
    ctrl_write_in_reset("rst_n low at W + 1", 32'h1, 1, 1, OKAY);
    ctrl_write_in_reset("rst_n low at W - 1 and W", 32'h2, -1, 0, SLVERR);
    ctrl_write_in_reset("rst_n low at W", 32'h2, 0, 0, SLVERR);

    // MBIST pending, with keys in flight
    expect_miss = 1'b1;
    open_link();
    start_keys(1);
    wait_cycles(60);
    request_in_traffic(request_edge, accepted_before);
    effect = control_edge_ahead(8);
    ctrl_write_at(effect, 32'h3, 1'b0, 0, 0, response);
    mbist_start = 1'b0;
    check(landed_flight > 0 && landed_status[STATUS_MBIST_BUSY] && !landed_status[STATUS_MBIST_DONE],
          $sformatf("bench: %0d keys in flight and STATUS 0x%08h at edge %0d", landed_flight, landed_status, effect));
    stop_keys();
    drain();
    check(accepted == accepted_before, "key accepted after the MBIST request");
    wait_mbist_done(request_edge, MBIST_LIMIT + latency + 2, cycles);
    check_refused_in_run("pending with keys in flight", effect, response);

    // Running, from a CTRL request
    write_register(CTRL_OFFSET, 32'h2, OKAY, 4'hF, response);
    request_edge = effect_edge(response);
    wait_cycles(1200);
    effect = control_edge_ahead(8);
    ctrl_write_at(effect, 32'h3, 1'b0, 0, 0, response);
    check(landed_status[STATUS_MBIST_BUSY] && !landed_status[STATUS_MBIST_DONE],
          $sformatf("bench: STATUS 0x%08h at edge %0d", landed_status, effect));
    wait_mbist_done(request_edge, MBIST_LIMIT, cycles);
    check_refused_in_run("running", effect, response);

    // At the edge where the run ends, which STATUS still reads as busy. A
    // pin run is timed first, then the next request is placed so that its
    // run ends at a control edge.
    pulse_mbist_pin(request_edge);
    wait_mbist_done(request_edge, MBIST_LIMIT, cycles);
    wait_cycles(20);
    while (ctl_clk_en != (cycles % 2 == 0))
      @(negedge clk);
    mbist_start  = 1'b1;
    request_edge = cycle;
    wait_cycles(3);
    mbist_start = 1'b0;
    effect = request_edge + cycles;
    while (cycle < effect - 8)
      @(negedge clk);
    ctrl_write_at(effect, 32'h3, 1'b0, 0, 0, response);
    check(done_rise_edge == effect + 1 && landed_status[STATUS_MBIST_BUSY] && !landed_status[STATUS_MBIST_DONE],
          $sformatf("bench: run of %0d cycles ended at edge %0d, STATUS 0x%08h at edge %0d", cycles,
                    done_rise_edge - 1, landed_status, effect));
    check_refused_in_run("last edge of the run", effect, response);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    wait_cycles(1);
    case (test_name)
      "small":         test_small();
      "workload":      test_workload();
      "catchall":      test_catchall();
      "cuts":          test_cuts();
      "directed":      test_directed();
      "update":        test_update();
      "mbist_fault":   test_mbist_fault();
      "mbist_traffic": test_mbist_traffic();
      "core_reset":    test_core_reset();
      "ctl_reset":     test_ctl_reset();
      "axi":           test_axi();
      "ctrl_write":    test_ctrl_write();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    check(in_flight.size() == 0, "keys left in flight at the end");
    finish_run();
  end

endmodule
