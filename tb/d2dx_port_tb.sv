// d2dx_port top-level testbench

module d2dx_port_tb;

  import d2dx_bench_pkg::*;

  // clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic tx_clk;
  logic scan_clk;
  logic [15:0] rx_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  // lanes
  logic [255:0] rx_data;
  logic [15:0] rx_valid;
  logic [255:0] tx_data;
  logic [15:0] tx_valid;
  logic [255:0] partner_data;
  logic [15:0] partner_valid;
  logic [255:0] source_data;
  logic [15:0] source_valid;
  bit far_mode = 0;

  // AXI4-Lite manager
  logic [15:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [15:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;
  logic cfg_irq;
  logic [15:0] scan_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  bit scan_clock_run = 0;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941176;
  longint core_period_fs;
  int core_index = 0;
  int edge_zero = -1;
  bit core_seen_high = 0;
  int unsigned bench_errors = 0;
  int watchdog_ns = 60000;
  bit axi_abort = 0;
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  logic [31:0] control_value = 32'h0000_00F0;
  real rx_latency_worst = 0.0;
  int nak_replay_worst = 0;

  d2dx_port dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .cfg_irq        (cfg_irq),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  assign source_data = far_mode ? partner_data : tx_data;
  assign source_valid = far_mode ? partner_valid : tx_valid;

  d2dx_phy_model phy (
    .tx_clk        (tx_clk),
    .source_data   (source_data),
    .source_valid  (source_valid),
    .rx_clk        (rx_clk),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid)
  );

  d2dx_link_partner partner (
    .clk       (tx_clk),
    .rx_data   (tx_data),
    .rx_valid  (tx_valid),
    .tx_data   (partner_data),
    .tx_valid  (partner_valid)
  );

  d2dx_flit_checker scoreboard (
    .tx_clk           (tx_clk),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .rx_source_data   (source_data),
    .rx_source_valid  (source_valid)
  );

  // ------------------------------------------------------------------
  // Clocks

  // Time of core_clk rising edge n in picoseconds
  function automatic longint core_edge_ps(longint n);
    return ((2 * n - 1) * core_period_fs / 2 + 500) / 1000;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Run core_clk and cfg_clk from one process so that their rising edges coincide
  initial begin
    longint edge_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_fs = longint'(period_ns * 1.0e6 + 0.5);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    for (longint n = 1; ; n++) begin
      edge_ps = core_edge_ps(n);
      wait_ps(int'(edge_ps - now_ps()));
      core_clk = 1'b1;
      cfg_clk = n[0];
      edge_ps = (n * core_period_fs + 500) / 1000;
      wait_ps(int'(edge_ps - now_ps()));
      core_clk = 1'b0;
    end
  end

  // Pause tx_clk in whole periods while tx_clock_hold is set
  bit tx_clock_hold = 0;

  initial begin
    tx_clk = 1'b0;
    #137ps;
    forever begin
      tx_clk = 1'b1;
      #500ps;
      tx_clk = 1'b0;
      #500ps;
      while (tx_clock_hold) begin
        #1000ps;
      end
    end
  end

  // Run scan_clk at 10 ns only while a scan_mode case asks for it
  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_clock_run);
      #5000ps;
      scan_clk = 1'b1;
      #5000ps;
      scan_clk = 1'b0;
    end
  end

  int scan_edges = 0;

  always @(posedge scan_clk) begin
    scan_edges++;
  end

  // Count transmit cycles and valid words of one lane
  int rate_lane = 1;
  int unsigned rate_cycles = 0;
  int unsigned rate_words = 0;

  always @(posedge tx_clk) begin
    rate_cycles++;
    if (tx_valid[rate_lane]) begin
      rate_words++;
    end
  end

  // Number core_clk edges, with edge 0 the first that samples core_rst_n high
  always @(posedge core_clk) begin
    core_index++;
    if (core_rst_n) begin
      if (!core_seen_high) begin
        edge_zero = core_index;
        core_seen_high = 1;
      end
    end else begin
      core_seen_high = 0;
    end
  end

  // Time of the edge whose time stamp is given
  //
  // Scale by 1ps because the bench runs in a 1ns time unit, and a bare
  // picosecond count would read as nanoseconds.
  function automatic realtime stamp_time(logic [31:0] stamp);
    return real'(core_edge_ps(longint'(edge_zero) + longint'(stamp) + 1)) * 1ps;
  endfunction

  // Extend a 24-bit capture stamp to the latest count at or before now
  function automatic logic [31:0] capture_stamp(logic [23:0] low);
    logic [31:0] now_stamp;
    now_stamp = 32'(core_index - edge_zero - 1);
    return now_stamp - 32'(24'(now_stamp[23:0] - low));
  endfunction

  function automatic real core_period_ps();
    return real'(core_period_fs) / 1000.0;
  endfunction

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d ns] %s", longint'($realtime / 1ns), text);
  endfunction

  task automatic finish_bench();
    int unsigned total;
    total = bench_errors + scoreboard.errors;
    note($sformatf("checker: %0d new flits, %0d replays, %0d port naks, %0d scripted CRC errors, %0d NOP",
                   scoreboard.new_flits, scoreboard.replays, scoreboard.dut_naks, scoreboard.scripted_crc_errors, scoreboard.nops));
    if (scoreboard.block_errors != 0) begin
      note($sformatf("checker: %0d training blocks from the port were malformed", scoreboard.block_errors));
    end
    if (outstanding_writes != 0 || outstanding_reads != 0) begin
      fail($sformatf("%0d writes and %0d reads without a response", outstanding_writes, outstanding_reads));
      total++;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs or floods errors
  initial begin
    int elapsed;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    elapsed = 0;
    while (elapsed < watchdog_ns && bench_errors + scoreboard.errors <= 30) begin
      #1000ps;
      elapsed++;
    end
    if (elapsed >= watchdog_ns) begin
      $display("watchdog: %0d ns passed", watchdog_ns);
    end else begin
      $display("too many errors");
    end
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite manager and protocol monitor

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  bit axi_trace = 0;

  // Note when the cfg reset has acted
  // A reset that is low from time zero gives the simulator no edge, so a
  // netlist's flops keep their random start until the first cfg_clk edge.
  // The flag is set after the time step, because a reset and a falling
  // cfg_clk can both come at time zero, before the netlist has settled.
  bit cfg_reset_acted = 0;
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_reset_acted <= 1'b1;
    end
  end

  // Sample AXI at the falling edge, where every cfg_clk output is settled
  always @(negedge cfg_clk) begin
    if (axi_trace) begin
      $display("%0t AXI aw %b/%b %h w %b/%b b %b/%b %0d ar %b/%b %h r %b/%b %0d %h", $realtime, awvalid, awready, awaddr,
               wvalid, wready, bvalid, bready, bresp, arvalid, arready, araddr, rvalid, rready, rresp, rdata);
    end
    if (scan_mode) begin
      outstanding_writes = 0;
      outstanding_reads = 0;
    end else if (!cfg_rst_n) begin
      if (cfg_reset_acted && (awready || wready || bvalid || arready || rvalid)) begin
        fail("AXI ready or valid high during cfg reset");
      end
      outstanding_writes = 0;
      outstanding_reads = 0;
    end else begin
      if (awready !== wready) begin
        fail("awready and wready differ");
      end
      if (bvalid && bready) begin
        if (outstanding_writes == 0) begin
          fail("write response without a write");
        end else begin
          outstanding_writes--;
        end
      end
      if (rvalid && rready) begin
        if (outstanding_reads == 0) begin
          fail("read response without a read");
        end else begin
          outstanding_reads--;
        end
      end
      if (awvalid && wvalid && awready && wready) begin
        outstanding_writes++;
      end
      if (arvalid && arready) begin
        outstanding_reads++;
      end
    end
  end

  // Readies fall as the cfg reset asserts
  always @(negedge cfg_rst_n) begin
    #50ps;
    if (!scan_mode && (awready || wready || bvalid || arready || rvalid)) begin
      fail("AXI ready or valid still high after cfg_rst_n fell");
    end
  end

  // Step past the next rising edge of cfg_clk before driving
  task automatic cfg_step();
    @(posedge cfg_clk);
    #100ps;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int waited;
    bit accepted;
    done = 0;
    response = 2'bxx;
    cfg_step();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    waited = 0;
    accepted = 0;
    while (!accepted && waited < 200 && !axi_abort) begin
      @(negedge cfg_clk);
      accepted = awready && wready;
      waited++;
    end
    cfg_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!accepted) begin
      bready = 1'b0;
      return;
    end
    waited = 0;
    while (!done && waited < 200 && !axi_abort) begin
      @(negedge cfg_clk);
      if (bvalid) begin
        response = bresp;
        done = 1;
      end
      waited++;
    end
    cfg_step();
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    int waited;
    bit accepted;
    done = 0;
    response = 2'bxx;
    data = 'x;
    cfg_step();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    waited = 0;
    accepted = 0;
    while (!accepted && waited < 200 && !axi_abort) begin
      @(negedge cfg_clk);
      accepted = arready;
      waited++;
    end
    cfg_step();
    arvalid = 1'b0;
    if (!accepted) begin
      rready = 1'b0;
      return;
    end
    waited = 0;
    while (!done && waited < 200 && !axi_abort) begin
      @(negedge cfg_clk);
      if (rvalid) begin
        data = rdata;
        response = rresp;
        done = 1;
      end
      waited++;
    end
    cfg_step();
    rready = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (!done) begin
      fail($sformatf("write of 0x%04h got no response", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("write of 0x%04h answered %0d", address, response));
    end
    if (address == REG_CONTROL) begin
      control_value = data;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done) begin
      fail($sformatf("read of 0x%04h got no response", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("read of 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_response(input bit write, input logic [15:0] address, input logic [1:0] expected,
                                 input logic [3:0] strobe = 4'hF);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    if (write) begin
      axi_write(address, 32'h0000_0000, strobe, response, done);
    end else begin
      axi_read(address, data, response, done);
    end
    if (!done || response !== expected) begin
      fail($sformatf("%s of 0x%04h answered %0d, expected %0d", write ? "write" : "read", address, response, expected));
    end
    if (!write && done && expected == RESP_DECERR && data !== '0) begin
      fail($sformatf("unmapped read of 0x%04h returns 0x%08h", address, data));
    end
  endtask

  // AXI read driven on scan_clk, for scan_mode where cfg_clk is not used
  task automatic scan_read(input logic [15:0] address, output logic [31:0] data, output bit done);
    int waited;
    bit accepted;
    done = 0;
    data = 'x;
    @(posedge scan_clk);
    #1000ps;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    waited = 0;
    accepted = 0;
    while (!accepted && waited < 40) begin
      @(negedge scan_clk);
      accepted = arready;
      waited++;
    end
    @(posedge scan_clk);
    #1000ps;
    arvalid = 1'b0;
    waited = 0;
    while (accepted && !done && waited < 40) begin
      @(negedge scan_clk);
      if (rvalid) begin
        data = rdata;
        done = 1;
      end
      waited++;
    end
    @(posedge scan_clk);
    #1000ps;
    rready = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Common steps

  task automatic wait_ns(int ns);
    for (int i = 0; i < ns; i++) begin
      #1000ps;
    end
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Set every lane's skew in picoseconds and restart the lane clocks
  task automatic set_skews(int skew_ps [LANES]);
    for (int k = 0; k < LANES; k++) begin
      phy.set_skew(k, skew_ps[k] / 1000, skew_ps[k] % 1000);
    end
    phy.resync();
    wait_ns(4);
  endtask

  task automatic uniform_skew(int skew_ps);
    int skews [LANES];
    for (int k = 0; k < LANES; k++) begin
      skews[k] = skew_ps;
    end
    set_skews(skews);
  endtask

  task automatic random_skews(int largest_ps);
    int skews [LANES];
    int low_lane;
    int high_lane;
    low_lane = random_range(0, 15);
    high_lane = (low_lane + random_range(1, 15)) % LANES;
    for (int k = 0; k < LANES; k++) begin
      skews[k] = random_range(0, largest_ps);
    end
    skews[low_lane] = 0;
    skews[high_lane] = largest_ps;
    set_skews(skews);
  endtask

  // Power on with every reset held, then release in a random order
  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    wait_ns(40);
    wait_ps(random_range(1, 3000));
    cfg_rst_n = 1'b1;
    wait_ps(random_range(1, 3000));
    core_rst_n = 1'b1;
    wait_ps(random_range(1, 3000));
    rx_rst_n = 1'b1;
    wait_ps(random_range(1, 3000));
    tx_rst_n = 1'b1;
    wait_cfg(4);
  endtask

  task automatic link_state(output int state, output logic [31:0] status);
    reg_read(REG_STATUS, status);
    state = int'(status[1:0]);
  endtask

  // LINK_ENABLE returns to 0 with the cfg reset, so the link must be down
  task automatic expect_link_disabled(input string what);
    int state;
    logic [31:0] status;
    wait_cfg(4);
    link_state(state, status);
    if (state != LINK_DISABLED) begin
      fail($sformatf("%s: link state %0d with LINK_ENABLE 0 (STATUS 0x%08h)", what, state, status));
    end
  endtask

  task automatic wait_link_up(input int timeout_ns, input string what);
    int state;
    logic [31:0] status;
    longint start;
    start = now_ps();
    state = LINK_DISABLED;
    while (now_ps() - start < longint'(timeout_ns) * 1000) begin
      link_state(state, status);
      if (state == LINK_UP) begin
        return;
      end
      wait_ns(20);
    end
    fail($sformatf("%s: link not up after %0d ns (STATUS 0x%08h)", what, timeout_ns, status));
  endtask

  // Wait for a new entry into UP, since UP may still show before a shift reaches the far side
  task automatic wait_link_retrained(input int timeout_ns, input string what);
    logic [31:0] events;
    longint start;
    start = now_ps();
    do begin
      wait_ns(20);
      reg_read(REG_EVENT_STATUS, events);
    end while (!events[EVENT_LINK_UP] && now_ps() - start < longint'(timeout_ns) * 1000);
    if (!events[EVENT_LINK_UP]) begin
      fail($sformatf("%s: link not up again after %0d ns (EVENT_STATUS 0x%08h)", what, timeout_ns, events));
      return;
    end
    wait_link_up(timeout_ns, what);
  endtask

  task automatic start_traffic();
    reg_write(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_TX_DATA_ENABLE | CONTROL_ALL_QUEUES);
  endtask

  task automatic stop_traffic();
    reg_write(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_ALL_QUEUES);
  endtask

  task automatic wait_flits(int flits);
    wait_ns(8 * flits);
  endtask

  // Valid words per tx_clk cycle on one lane
  task automatic measure_lane_rate(input int lane, input int cycles, output real rate);
    int unsigned first_cycles;
    int unsigned first_words;
    rate_lane = lane;
    @(posedge tx_clk);
    first_cycles = rate_cycles;
    first_words = rate_words;
    repeat (cycles) @(posedge tx_clk);
    rate = real'(rate_words - first_words) / real'(rate_cycles - first_cycles);
  endtask

  task automatic bring_up_loopback(input string what);
    far_mode = 0;
    scoreboard.enable = 1;
    power_on();
    expect_read(REG_ID, 32'hD2D0_0100, "ID");
    start_traffic();
    wait_link_up(3000, what);
    note($sformatf("%s: link up", what));
  endtask

  // Stop new data, let every flit be acknowledged, then compare the registers with the checker
  task automatic settle_and_check(input string what, input bit restart);
    logic [31:0] status;
    logic [31:0] sequence_state;
    logic [31:0] credits;
    longint start;
    stop_traffic();
    partner.data_enable = 0;
    start = now_ps();
    do begin
      wait_ns(50);
      reg_read(REG_STATUS, status);
    end while ((status[22:16] != 0 || status[1:0] != 2'd2 || (far_mode && partner.oseq != partner.nseq))
               && now_ps() - start < 4_000_000);
    if (status[22:16] != 0 || status[1:0] != 2'd2) begin
      fail($sformatf("%s: link does not settle (STATUS 0x%08h)", what, status));
    end
    wait_ns(200);
    reg_read(REG_SEQ_STATE, sequence_state);
    if (sequence_state[7:0] != scoreboard.nseq || sequence_state[15:8] != scoreboard.nseq) begin
      fail($sformatf("%s: NSEQ %0d OSEQ %0d, expected both %0d", what, sequence_state[7:0], sequence_state[15:8], scoreboard.nseq));
    end
    if (sequence_state[23:16] != scoreboard.dut_receiver.eseq) begin
      fail($sformatf("%s: ESEQ %0d, expected %0d", what, sequence_state[23:16], scoreboard.dut_receiver.eseq));
    end
    if (far_mode && sequence_state[23:16] != partner.nseq) begin
      fail($sformatf("%s: ESEQ %0d, far side sent up to %0d", what, sequence_state[23:16], partner.nseq));
    end
    reg_read(REG_CREDIT_AVAILABLE, credits);
    if (credits != {scoreboard.pool[3], scoreboard.pool[2], scoreboard.pool[1], scoreboard.pool[0]}) begin
      fail($sformatf("%s: CREDIT_AVAILABLE 0x%08h is not the pool", what, credits));
    end
    expect_read(REG_LANE_OVERFLOW, 32'h0, what);
    note($sformatf("%s: settled at NSEQ %0d ESEQ %0d, credits 0x%08h", what, sequence_state[7:0], sequence_state[23:16], credits));
    if (restart) begin
      start_traffic();
      partner.data_enable = far_mode;
    end
  endtask

  task automatic clear_events();
    reg_write(REG_EVENT_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_no_event(input int bit_index, input string what);
    logic [31:0] events;
    reg_read(REG_EVENT_STATUS, events);
    if (events[bit_index]) begin
      fail($sformatf("%s: EVENT_STATUS bit %0d set (0x%08h)", what, bit_index, events));
    end
  endtask

  // Hold the core in reset and check which registers answer
  task automatic check_core_reset_access(input string what);
    logic [15:0] core_addresses [] = '{REG_CREDIT_AVAILABLE, REG_TX_FLIT_COUNT, REG_TX_DATA_COUNT, REG_RX_FLIT_COUNT,
                                       REG_RX_DATA_COUNT, REG_CRC_ERROR_COUNT, REG_NAK_SENT_COUNT, REG_NAK_RECEIVED_COUNT,
                                       REG_REPLAY_COUNT, REG_TIMESTAMP, REG_NAK_RX_TIME, REG_REPLAY_TIME, REG_SEQ_STATE,
                                       REG_LANE_DELAY_LO, REG_LANE_DELAY_HI, REG_LANE_SHIFT_LO, REG_LANE_SHIFT_HI,
                                       REG_SCRIPT_STATUS, REG_CAPTURE_STATUS, SCRIPT_WINDOW, 16'h4FFC, CAPTURE_WINDOW,
                                       16'hFFFC};
    logic [15:0] cfg_addresses [] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_EVENT_STATUS, REG_IRQ_ENABLE,
                                      REG_LANE_OVERFLOW, REG_PRBS_SEED, REG_CREDIT_POOL, REG_REPLAY_TIMEOUT,
                                      REG_RETRAIN_LIMIT, REG_CAPTURE_CONTROL};
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    core_rst_n = 1'b0;
    wait_cfg(4);
    foreach (core_addresses[i]) begin
      axi_read(core_addresses[i], data, response, done);
      if (!done || response != RESP_SLVERR) begin
        fail($sformatf("%s: read of core address 0x%04h in core reset answered %0d", what, core_addresses[i], response));
      end
    end
    expect_response(1, REG_CAPTURE_TRIGGER, RESP_SLVERR);
    expect_response(1, SCRIPT_WINDOW + 16'h0808, RESP_SLVERR);
    foreach (cfg_addresses[i]) begin
      axi_read(cfg_addresses[i], data, response, done);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("%s: read of 0x%04h in core reset answered %0d", what, cfg_addresses[i], response));
      end
      if (cfg_addresses[i] == REG_STATUS && data[4] !== 1'b1) begin
        fail($sformatf("%s: STATUS 0x%08h does not show the core in reset", what, data));
      end
    end
    core_rst_n = 1'b1;

    // nothing has been received since the reset, so training status is clear
    reg_read(REG_STATUS, data);
    if (data[3:0] != 4'h0 || data[22:5] != '0) begin
      fail($sformatf("%s: STATUS 0x%08h just after the core reset", what, data));
    end
    wait_cfg(8);
    reg_read(REG_STATUS, data);
    if (data != 32'h0 && (control_value & CONTROL_LINK_ENABLE) == 0) begin
      fail($sformatf("%s: STATUS 0x%08h after the core reset with LINK_ENABLE 0", what, data));
    end
  endtask

  // ------------------------------------------------------------------
  // Script engine

  function automatic logic [31:0] script_high(logic [2:0] action, int lane, int beat, logic [15:0] mask, int count);
    logic [31:0] high;
    high = '0;
    high[2:0] = action;
    case (action)
      ACTION_CORRUPT: begin
        high[6:3] = 4'(lane);
        high[9:7] = 3'(beat);
        high[25:10] = mask;
      end
      ACTION_SHIFT: begin
        high[6:3] = 4'(lane);
        high[10:7] = 4'(count);
      end
      ACTION_WITHHOLD_ACK: begin
        high[18:3] = 16'(count);
      end
      default: begin
      end
    endcase
    return high;
  endfunction

  task automatic script_entry(int entry, int flit, logic [31:0] high);
    reg_write(SCRIPT_WINDOW + 16'(8 * entry), 32'(flit));
    reg_write(SCRIPT_WINDOW + 16'(8 * entry + 4), high);
  endtask

  task automatic script_start();
    reg_write(REG_CONTROL, control_value & ~CONTROL_SCRIPT_ENABLE);
    reg_write(REG_CONTROL, control_value | CONTROL_SCRIPT_ENABLE);
  endtask

  task automatic script_stop();
    reg_write(REG_CONTROL, control_value & ~CONTROL_SCRIPT_ENABLE);
  endtask

  task automatic wait_script_done(input int timeout_ns, input string what);
    logic [31:0] script_status;
    longint start;
    start = now_ps();
    do begin
      wait_ns(40);
      reg_read(REG_SCRIPT_STATUS, script_status);
    end while (script_status[9] && now_ps() - start < longint'(timeout_ns) * 1000);
    if (script_status[9]) begin
      fail($sformatf("%s: script still running (SCRIPT_STATUS 0x%08h)", what, script_status));
    end
  endtask

  // Fill the whole script memory so that a script runs from bank 0 into bank 1
  //
  // Filler entries name flit 0, so each is skipped as missed and the real
  // entries fire at 0, 255, 256 and 511.
  task automatic run_long_script(input string what);
    logic [31:0] filler;
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    logic [31:0] crc_before;
    logic [31:0] script_status;
    int flits [4];
    int entries [4];
    int lanes [4];
    int beats [4];
    logic [15:0] masks [4];
    entries = '{0, 255, 256, 511};
    flits = '{100, 600, 610, 1100};
    lanes = '{2, 12, 13, 14};
    beats = '{1, 3, 4, 6};
    masks = '{16'h0010, 16'h0200, 16'h0400, 16'h2000};
    filler = script_high(ACTION_CORRUPT, 0, 0, 16'h0000, 0);
    note($sformatf("%s: writing all 512 script entries", what));
    for (int entry = 0; entry < 512; entry++) begin
      script_entry(entry, 0, filler);
    end
    for (int i = 0; i < 4; i++) begin
      script_entry(entries[i], flits[i], script_high(ACTION_CORRUPT, lanes[i], beats[i], masks[i], 0));
    end

    // read back bank 1 through the window
    expect_read(SCRIPT_WINDOW + 16'(8 * 256), 32'(flits[2]), $sformatf("%s: entry 256 low word", what));
    expect_read(SCRIPT_WINDOW + 16'(8 * 256 + 4), script_high(ACTION_CORRUPT, lanes[2], beats[2], masks[2], 0),
                $sformatf("%s: entry 256 high word", what));
    expect_read(SCRIPT_WINDOW + 16'(8 * 257), 32'h0, $sformatf("%s: entry 257 low word", what));
    expect_read(SCRIPT_WINDOW + 16'(8 * 384 + 4), filler, $sformatf("%s: entry 384 high word", what));
    expect_read(SCRIPT_WINDOW + 16'(8 * 511), 32'(flits[3]), $sformatf("%s: entry 511 low word", what));
    expect_read(SCRIPT_WINDOW + 16'(8 * 255), 32'(flits[1]), $sformatf("%s: entry 255 low word", what));

    // run it and count the errors
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    reg_read(REG_CRC_ERROR_COUNT, crc_before);
    for (int i = 0; i < 4; i++) begin
      scoreboard.expect_corruption(lanes[i], beats[i], masks[i]);
    end
    script_start();
    wait_script_done(14000, what);
    wait_flits(40);
    reg_read(REG_SCRIPT_STATUS, script_status);
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    note($sformatf("%s: SCRIPT_STATUS 0x%08h, %0d naks", what, script_status, naks_after - naks_before));
    if (script_status[9] || !script_status[10]) begin
      fail($sformatf("%s: engine not stopped after entry 511 (SCRIPT_STATUS 0x%08h)", what, script_status));
    end
    if (script_status[8:0] != 9'd511 || script_status[31:16] != 16'd508) begin
      fail($sformatf("%s: entry index %0d and MISSED %0d after entry 511, expected 511 and 508", what, script_status[8:0], script_status[31:16]));
    end
    if (naks_after - naks_before != 4) begin
      fail($sformatf("%s: 4 corruptions drew %0d naks", what, naks_after - naks_before));
    end
    expect_read(REG_CRC_ERROR_COUNT, crc_before + 4, what);

    // the engine has stopped with SCRIPT_ENABLE still set, so the window answers
    check_window_after_stop(what, 511);
    settle_and_check(what, 1);
    script_stop();
    if (scoreboard.corruptions.size() != 0) begin
      fail($sformatf("%s: %0d scripted corruptions never seen", what, scoreboard.corruptions.size()));
    end

    // a restart begins again at entry 0, with entry 1 as END for now
    script_entry(0, 30, script_high(ACTION_CORRUPT, 5, 1, 16'h0101, 0));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_corruption(5, 1, 16'h0101);
    script_start();
    wait_script_done(4000, what);
    wait_flits(20);
    reg_read(REG_SCRIPT_STATUS, script_status);
    if (script_status[8:0] != 9'd1 || script_status[31:16] != 16'd0 || !script_status[10]) begin
      fail($sformatf("%s: restart after entry 511 ends with SCRIPT_STATUS 0x%08h, expected entry 1 and none missed", what, script_status));
    end
    if (scoreboard.corruptions.size() != 0) begin
      fail($sformatf("%s: the first entry of a restart did not fire", what));
    end
    settle_and_check(what, 1);
    script_stop();
    script_entry(1, 0, filler);
  endtask

  // Wait until TX_FLIT_COUNT reaches a count
  task automatic wait_flit_count(input int count, input string what);
    logic [31:0] flits;
    longint start;
    start = now_ps();
    do begin
      wait_ns(20);
      reg_read(REG_TX_FLIT_COUNT, flits);
    end while (int'(flits) < count && now_ps() - start < 20_000_000);
    if (int'(flits) < count) begin
      fail($sformatf("%s: TX_FLIT_COUNT %0d, waiting for %0d", what, flits, count));
    end
  endtask

  // Stop the engine at END, by SCRIPT_ENABLE and at a reserved action, with entries after each stop
  //
  // The entries behind a stop name flits still to come, which would fire
  // as unscripted CRC errors, or flits already passed, which would count as
  // missed, if the engine went on fetching.
  task automatic check_script_stops();
    string what;
    logic [31:0] script_status;
    logic [31:0] events;
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    logic [2:0] stop_action [3];
    stop_action = '{ACTION_END, ACTION_CORRUPT, 3'd4};
    foreach (stop_action[i]) begin
      what = $sformatf("script stop %s", (i == 0) ? "at END" : ((i == 1) ? "by SCRIPT_ENABLE" : "at a reserved action"));
      note(what);
      clear_events();
      reg_read(REG_CRC_ERROR_COUNT, crc_before);

      // entry 0 fires, entry 1 stops the engine, entries 2 to 4 lie behind the stop
      script_entry(0, 20, script_high(ACTION_CORRUPT, 3, 2, 16'h0100 << i, 0));
      if (i == 1) begin
        script_entry(1, 70, script_high(ACTION_CORRUPT, 12, 4, 16'h0002, 0));
      end else begin
        script_entry(1, 30, {29'd0, stop_action[i]});
      end
      script_entry(2, 2, script_high(ACTION_CORRUPT, 8, 5, 16'h0020, 0));
      script_entry(3, 50, script_high(ACTION_CORRUPT, 9, 6, 16'h0040, 0));
      script_entry(4, 60, script_high(ACTION_SHIFT, 5, 0, 0, 1));
      script_entry(5, 0, script_high(ACTION_END, 0, 0, 0, 0));
      scoreboard.expect_corruption(3, 2, 16'h0100 << i);
      script_start();
      wait_flit_count(40, what);
      if (i == 1) begin
        script_stop();
      end
      wait_flits(60);

      // entry 1 is the last one that the engine read
      reg_read(REG_SCRIPT_STATUS, script_status);
      note($sformatf("%s: SCRIPT_STATUS 0x%08h", what, script_status));
      if (script_status[9] || script_status[8:0] != 9'd1 || script_status[31:16] != 16'd0) begin
        fail($sformatf("%s: SCRIPT_STATUS 0x%08h, expected stopped at entry 1 with none missed", what, script_status));
      end
      if (i == 0 && !script_status[10]) begin
        fail($sformatf("%s: SCRIPT_STATUS 0x%08h lacks done", what, script_status));
      end
      reg_read(REG_EVENT_STATUS, events);
      if (events[EVENT_SCRIPT_ERROR] != (i == 2)) begin
        fail($sformatf("%s: SCRIPT_ERROR %0d (EVENT_STATUS 0x%08h)", what, events[EVENT_SCRIPT_ERROR], events));
      end
      expect_read(REG_LANE_SHIFT_LO, 32'h0, what);
      reg_read(REG_CRC_ERROR_COUNT, crc_after);
      if (crc_after - crc_before != 1) begin
        fail($sformatf("%s: %0d CRC errors, entry 0 alone should fire", what, crc_after - crc_before));
      end
      if (scoreboard.corruptions.size() != 0) begin
        fail($sformatf("%s: entry 0 did not fire", what));
      end
      script_stop();
      wait_flits(10);
    end
    settle_and_check("script stops", 1);
  endtask

  // Read and write the window while the engine is stopped and SCRIPT_ENABLE is still set
  task automatic check_window_after_stop(input string what, input int last);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] script_status;
    logic [1:0] response;
    bit done;
    reg_read(REG_SCRIPT_STATUS, script_status);
    axi_read(SCRIPT_WINDOW + 16'(8 * last + 4), high, response, done);
    if (!done || response != RESP_OKAY) begin
      fail($sformatf("%s: window read of entry %0d after the stop answered %0d", what, last, response));
    end
    for (int offset = 1; offset <= 2; offset++) begin
      int entry;
      entry = (last + offset) % 512;
      reg_read(SCRIPT_WINDOW + 16'(8 * entry), low);
      reg_read(SCRIPT_WINDOW + 16'(8 * entry + 4), high);
      reg_write(SCRIPT_WINDOW + 16'(8 * entry), ~low);
      expect_read(SCRIPT_WINDOW + 16'(8 * entry), ~low, $sformatf("%s: entry %0d written after the stop", what, entry));
      expect_read(SCRIPT_WINDOW + 16'(8 * entry + 4), high, $sformatf("%s: entry %0d high word after the stop", what, entry));
      reg_write(SCRIPT_WINDOW + 16'(8 * entry), low);
      expect_read(SCRIPT_WINDOW + 16'(8 * entry), low, $sformatf("%s: entry %0d restored after the stop", what, entry));
    end
    expect_read(REG_SCRIPT_STATUS, script_status, $sformatf("%s: SCRIPT_STATUS after window accesses", what));
  endtask

  // Fire closely spaced entries across the bank boundary, with missed entries between them
  //
  // Every entry has its own corruption, so the order and flit spacing at the pins
  // show which entry fired where.
  task automatic run_dense_script(input string what);
    int first_entry;
    int last_entry;
    int flits [$];
    int entries [$];
    int fired_before;
    logic [31:0] script_status;
    logic [31:0] high;
    logic [31:0] readback;
    int missed;
    first_entry = 248;
    last_entry = 264;
    flits = '{120, 124, 126, 127, 130, 131, 136, 137, 144};
    entries = '{248, 250, 253, 254, 255, 256, 258, 259, 263};

    // entries 1 to 239 still hold the missed fillers of the long script
    //
    // Entry 0 names flit 1, so that it always waits and fires unseen. A
    // filler at flit 0 would fire or be missed by the phase of the start.
    note($sformatf("%s: writing entries 0 and %0d to %0d", what, first_entry - 8, last_entry + 1));
    script_entry(0, 1, script_high(ACTION_CORRUPT, 0, 0, 16'h0000, 0));
    for (int entry = first_entry - 8; entry < last_entry; entry++) begin
      script_entry(entry, 0, script_high(ACTION_CORRUPT, entry % LANES, entry % FLIT_BEATS, 16'(entry + 1), 0));
    end
    for (int i = 0; i < entries.size(); i++) begin
      script_entry(entries[i], flits[i], script_high(ACTION_CORRUPT, (3 * i + 1) % LANES, (i + 2) % FLIT_BEATS, 16'(16'h0101 << i), 0));
    end

    // the entry after END names a passed flit, so a fetch of it would count as missed
    script_entry(last_entry, 148, script_high(ACTION_END, 0, 0, 0, 0));
    script_entry(last_entry + 1, 1, script_high(ACTION_CORRUPT, 7, 7, 16'h0808, 0));
    missed = last_entry - entries.size() - 1;

    // read back both sides of the boundary
    for (int entry = first_entry; entry <= last_entry + 1; entry++) begin
      int index;
      index = -1;
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i] == entry) index = i;
      end
      if (entry == last_entry) begin
        high = script_high(ACTION_END, 0, 0, 0, 0);
      end else if (entry == last_entry + 1) begin
        high = script_high(ACTION_CORRUPT, 7, 7, 16'h0808, 0);
      end else if (index >= 0) begin
        high = script_high(ACTION_CORRUPT, (3 * index + 1) % LANES, (index + 2) % FLIT_BEATS, 16'(16'h0101 << index), 0);
      end else begin
        high = script_high(ACTION_CORRUPT, entry % LANES, entry % FLIT_BEATS, 16'(entry + 1), 0);
      end
      reg_read(SCRIPT_WINDOW + 16'(8 * entry + 4), readback);
      if (readback != high) begin
        fail($sformatf("%s: entry %0d high word 0x%08h, written 0x%08h", what, entry, readback, high));
      end
    end

    // run it and compare the fired corruptions with the script
    fired_before = scoreboard.fired.size();
    for (int i = 0; i < entries.size(); i++) begin
      scoreboard.expect_corruption((3 * i + 1) % LANES, (i + 2) % FLIT_BEATS, 16'(16'h0101 << i));
    end
    script_start();
    wait_script_done(8000, what);
    reg_read(REG_SCRIPT_STATUS, script_status);
    note($sformatf("%s: SCRIPT_STATUS 0x%08h", what, script_status));
    if (script_status[9] || !script_status[10]) begin
      fail($sformatf("%s: engine not stopped at END (SCRIPT_STATUS 0x%08h)", what, script_status));
    end
    if (int'(script_status[31:16]) != missed) begin
      fail($sformatf("%s: MISSED %0d, expected %0d", what, script_status[31:16], missed));
    end
    if (int'(script_status[8:0]) != last_entry) begin
      fail($sformatf("%s: entry index %0d at the stop, the END entry is %0d", what, script_status[8:0], last_entry));
    end
    check_window_after_stop(what, last_entry);
    wait_flits(60);
    settle_and_check(what, 1);
    script_stop();
    if (scoreboard.fired.size() != fired_before + entries.size()) begin
      fail($sformatf("%s: %0d of %0d entries fired", what, scoreboard.fired.size() - fired_before, entries.size()));
      return;
    end
    for (int i = 0; i < entries.size(); i++) begin
      int position;
      position = fired_before + i;
      if (scoreboard.fired[position].mask != 16'(16'h0101 << i)) begin
        fail($sformatf("%s: corruption %0d at the pins has mask 0x%04h, entry %0d has 0x%04h", what, i,
                       scoreboard.fired[position].mask, entries[i], 16'(16'h0101 << i)));
      end else if (int'(scoreboard.fired[position].flit - scoreboard.fired[fired_before].flit) != flits[i] - flits[0]) begin
        fail($sformatf("%s: entry %0d fired %0d flits after entry %0d, its flit number is %0d later", what, entries[i],
                       scoreboard.fired[position].flit - scoreboard.fired[fired_before].flit, entries[0], flits[i] - flits[0]));
      end
    end
    note($sformatf("%s: %0d entries fired in order at their flit spacing, %0d missed", what, entries.size(), missed));
  endtask

  // Check a capture that a replay start triggered, walking bank 1 in time order
  task automatic check_replay_capture(input string what);
    logic [31:0] capture_status;
    logic [31:0] word;
    logic [23:0] previous;
    int trigger;
    int entry;
    int checked;
    int gap;
    bit have_previous;
    reg_read(REG_CAPTURE_STATUS, capture_status);
    reg_write(REG_CAPTURE_CONTROL, 32'h0);
    if (!capture_status[2] || !capture_status[1]) begin
      fail($sformatf("%s: replay start did not trigger capture (CAPTURE_STATUS 0x%08h)", what, capture_status));
      return;
    end
    trigger = int'(capture_status[12:4]);
    if (int'(capture_status[24:16]) != (trigger + 401) % 512) begin
      fail($sformatf("%s: next entry %0d after trigger entry %0d and 400 more", what, capture_status[24:16], trigger));
    end
    reg_read(CAPTURE_WINDOW + 16'(64 * trigger + 32), word);
    if (!word[28]) begin
      fail($sformatf("%s: trigger entry %0d lacks event tag bit 4 (0x%08h)", what, trigger, word));
    end

    // stamps of consecutive bank-1 entries rise by one core cycle or a short gap
    checked = 0;
    have_previous = 0;
    for (int offset = 1; offset <= 400; offset++) begin
      entry = (trigger + offset) % 512;
      if (entry < 256) begin
        have_previous = 0;
        continue;
      end
      reg_read(CAPTURE_WINDOW + 16'(64 * entry + 32), word);
      if (have_previous) begin
        gap = int'(word[23:0] - previous);
        if (gap < 1 || gap > 64) begin
          fail($sformatf("%s: entry %0d stamp 0x%06h follows 0x%06h", what, entry, word[23:0], previous));
        end
      end
      previous = word[23:0];
      have_previous = 1;
      checked++;
    end
    note($sformatf("%s: capture triggered by the replay at entry %0d, %0d bank-1 stamps read", what, trigger, checked));
  endtask

  // ------------------------------------------------------------------
  // Measurements

  // Capture beats after a framed flit and time them from the lane pins
  task automatic measure_rx_latency(input string what, output real worst);
    logic [31:0] capture_status;
    logic [31:0] word2;
    logic [31:0] word3;
    logic [31:0] stamp_word;
    int first;
    int next;
    int count;
    int found;
    int index;
    real latency;
    realtime edge_time;
    longint start;
    worst = 0.0;
    found = 0;
    reg_write(REG_CAPTURE_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_CONTROL, (32'd40 << 16) | (32'h01 << 8) | 32'h1);
    start = now_ps();
    do begin
      wait_ns(20);
      reg_read(REG_CAPTURE_STATUS, capture_status);
    end while (!capture_status[2] && now_ps() - start < 5_000_000);
    if (!capture_status[2]) begin
      fail($sformatf("%s: capture not done (CAPTURE_STATUS 0x%08h)", what, capture_status));
      return;
    end
    reg_write(REG_CAPTURE_CONTROL, (32'd40 << 16) | (32'h01 << 8));
    first = int'(capture_status[12:4]);
    next = int'(capture_status[24:16]);
    count = (next - first + 512) % 512;
    if (count != 41) begin
      fail($sformatf("%s: capture wrote %0d entries from the trigger, expected 41", what, count));
    end
    for (int i = 0; i < count; i++) begin
      int entry;
      entry = (first + i) % 512;
      reg_read(CAPTURE_WINDOW + 16'(64 * entry + 8), word2);
      reg_read(CAPTURE_WINDOW + 16'(64 * entry + 12), word3);
      reg_read(CAPTURE_WINDOW + 16'(64 * entry + 32), stamp_word);
      if (i == 0 && !stamp_word[24]) begin
        fail($sformatf("%s: trigger entry lacks the beat 0 tag (0x%08h)", what, stamp_word));
      end
      if ({word3, word2} == '0 || (word2[15:0] == word2[31:16] && word3[15:0] == word2[15:0])) begin
        continue;
      end
      index = phy.find_beat({word3, word2});
      if (index < 0) begin
        fail($sformatf("%s: captured beat %0d is not in the receive stream", what, entry));
        continue;
      end
      edge_time = stamp_time(capture_stamp(stamp_word[23:0]));
      for (int k = 0; k < LANES; k++) begin
        latency = (edge_time / 1ps - phy.word_pin_time(k, index) / 1ps) / core_period_ps();
        if (latency < 2.0) begin
          fail($sformatf("%s: beat of entry %0d stamped %.2f cycles after lane %0d's pins", what, entry, latency, k));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
      found++;
    end
    if (found < 8) begin
      fail($sformatf("%s: only %0d captured beats timed", what, found));
    end
    note($sformatf("%s: receive latency %.2f core cycles at most over %0d beats", what, worst, found));
  endtask

  // Check the time stamp counter against the bench's own edge count
  task automatic check_timestamp(input string what);
    logic [31:0] stamp;
    int before_edge;
    int after_edge;
    before_edge = core_index;
    reg_read(REG_TIMESTAMP, stamp);
    after_edge = core_index;
    if (int'(stamp) + 1 + edge_zero < before_edge - 2 || int'(stamp) + 1 + edge_zero > after_edge) begin
      fail($sformatf("%s: TIMESTAMP %0d outside edges %0d to %0d from edge zero %0d", what, stamp, before_edge, after_edge, edge_zero));
    end
  endtask

  // Corrupt one flit and time the nak it draws to the replay
  task automatic measure_nak_replay(input string what, input int flit, output int cycles);
    logic [31:0] replays_start;
    logic [31:0] count;
    logic [31:0] nak_time;
    logic [31:0] replay_time;
    int nak_index;
    int replay_index;
    real nak_pin;
    real pin_to_pass;
    real fifo_to_pin;
    longint start;
    cycles = -1;
    reg_read(REG_REPLAY_COUNT, replays_start);
    script_entry(0, flit, script_high(ACTION_CORRUPT, 3, 2, 16'h0001, 0));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_corruption(3, 2, 16'h0001);
    script_start();
    start = now_ps();
    do begin
      wait_ns(20);
      reg_read(REG_REPLAY_COUNT, count);
    end while (count == replays_start && now_ps() - start < 5_000_000);
    script_stop();
    if (count != replays_start + 1) begin
      fail($sformatf("%s: REPLAY_COUNT went from %0d to %0d", what, replays_start, count));
      return;
    end
    wait_ns(40);
    reg_read(REG_NAK_RX_TIME, nak_time);
    reg_read(REG_REPLAY_TIME, replay_time);
    cycles = int'(replay_time) - int'(nak_time);

    // cross-check both stamps at the pins
    nak_index = int'(scoreboard.last_nak_cycle);
    replay_index = int'(scoreboard.last_replay_cycle) - (FLIT_BEATS - 1);
    nak_pin = 0.0;
    for (int k = 0; k < LANES; k++) begin
      if (phy.word_pin_time(k, nak_index) / 1ps > nak_pin) begin
        nak_pin = phy.word_pin_time(k, nak_index) / 1ps;
      end
    end
    pin_to_pass = (stamp_time(nak_time) / 1ps - nak_pin) / core_period_ps();
    fifo_to_pin = (phy.cycle_time[replay_index % phy.PIN_DEPTH] / 1ps - 500.0 - stamp_time(replay_time) / 1ps) / 1000.0;
    note($sformatf("%s: NAK_RX_TIME %0d REPLAY_TIME %0d, %0d cycles; nak pins to CRC pass %.2f cycles, replay FIFO write to pins %.2f ns",
                   what, nak_time, replay_time, cycles, pin_to_pass, fifo_to_pin));
    if (cycles <= 0) begin
      fail($sformatf("%s: REPLAY_TIME is not after NAK_RX_TIME", what));
    end
    if (pin_to_pass < 2.0 || pin_to_pass > 12.0) begin
      fail($sformatf("%s: nak flit's CRC pass %.2f cycles after its last beat at the pins", what, pin_to_pass));
    end
    if (fifo_to_pin < 0.0 || fifo_to_pin > 30.0) begin
      fail($sformatf("%s: first replayed beat at the pins %.2f ns after its FIFO write", what, fifo_to_pin));
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Sustained loopback traffic on all four queues
  task automatic run_workload();
    real throughput;
    logic [31:0] tx_count;
    logic [31:0] rx_count;
    random_skews(3400);
    bring_up_loopback("workload");
    wait_flits(40);
    scoreboard.start_window();
    note("workload: measuring 1600 flits");
    wait_flits(1600);
    scoreboard.stop_window();
    throughput = scoreboard.window_throughput();
    note($sformatf("workload: %0d flits sent, %0d accepted in the window", scoreboard.window_flits, scoreboard.rx_window_flits));
    $display("FIGURE throughput_gbyte_s %.3f", throughput);
    if (throughput < 32.0) begin
      fail($sformatf("throughput %.3f below 32.0", throughput));
    end
    check_timestamp("workload");

    // toggle TX_DATA_ENABLE so that the transmit FIFOs run near empty between DATA and NOP flits
    for (int i = 0; i < 24; i++) begin
      stop_traffic();
      wait_ps(random_range(0, 20000));
      start_traffic();
      wait_ps(random_range(0, 40000));
    end
    settle_and_check("workload", 0);
    reg_read(REG_TX_DATA_COUNT, tx_count);
    reg_read(REG_RX_DATA_COUNT, rx_count);
    if (tx_count != scoreboard.new_flits || rx_count != scoreboard.dut_receiver.accepted) begin
      fail($sformatf("TX_DATA_COUNT %0d RX_DATA_COUNT %0d, expected %0d and %0d", tx_count, rx_count,
                     scoreboard.new_flits, scoreboard.dut_receiver.accepted));
    end
    expect_read(REG_CRC_ERROR_COUNT, 32'h0, "workload");
    expect_read(REG_NAK_SENT_COUNT, 32'h0, "workload");
  endtask

  // Restart the receive lanes at a new skew
  task automatic retrain_rx(input int skew_ps [LANES], input string what);
    wait_ps(random_range(1, 5000));
    rx_rst_n = 1'b0;
    wait_ns(34);
    set_skews(skew_ps);
    wait_ps(random_range(1, 3000));
    rx_rst_n = 1'b1;
    wait_link_up(4000, what);
  endtask

  // Restart the receive lanes with every lane released in the same beat
  task automatic retrain_rx_same_beat(input int skew_ps [LANES], input string what);
    rx_rst_n = 1'b0;
    wait_ns(34);
    set_skews(skew_ps);
    @(posedge tx_clk);
    #100ps;
    rx_rst_n = 1'b1;
    wait_link_up(4000, what);
    wait_flits(20);
  endtask

  task automatic run_latency();
    int skews [LANES];
    real worst;
    int cycles;
    int boundary;
    int largest;

    // minimum deskew, every lane on one phase
    for (int k = 0; k < LANES; k++) begin
      skews[k] = 300;
    end
    set_skews(skews);
    bring_up_loopback("latency");
    wait_flits(20);
    check_timestamp("latency");
    measure_rx_latency("rx latency, zero skew", worst);
    rx_latency_worst = worst;

    // two-beat release offset: lanes 8 to 15 start their clocks late
    @(posedge tx_clk);
    #120ps;
    rx_rst_n = 1'b0;
    for (int k = 8; k < LANES; k++) begin
      phy.set_skew(k, 0, 250);
      phy.lane_hold[k] = 1;
    end
    phy.resync();
    wait_ns(40);
    @(posedge tx_clk);
    #310ps;
    rx_rst_n = 1'b1;
    wait_ns(2);
    #200ps;
    for (int k = 8; k < LANES; k++) begin
      phy.lane_hold[k] = 0;
    end
    wait_link_up(4000, "latency release offset");
    wait_flits(20);
    measure_rx_latency("rx latency, two-beat release offset", worst);
    if (worst > rx_latency_worst) begin
      rx_latency_worst = worst;
    end
    $display("FIGURE rx_latency_cycles %.2f", rx_latency_worst);
    if (rx_latency_worst > 10.0) begin
      fail($sformatf("receive latency %.2f above 10 core cycles", rx_latency_worst));
    end

    // nak sweep over whole-beat skews moves the nak across a transmit flit
    boundary = 1 << 30;
    largest = 0;
    for (int beats = 0; beats < FLIT_BEATS; beats++) begin
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 1000 * beats + 300;
      end
      retrain_rx(skews, "nak sweep");
      wait_flits(30);
      measure_nak_replay($sformatf("nak sweep, skew %0d beats", beats), 24, cycles);
      if (cycles >= 0 && cycles < boundary) boundary = cycles;
      if (cycles > largest) largest = cycles;
    end
    note($sformatf("nak sweep: %0d to %0d cycles, the smallest is the nak at a flit boundary", boundary, largest));
    if (largest > boundary + FLIT_BEATS + 1) begin
      fail($sformatf("a nak inside a flit waited %0d cycles, more than one flit beyond the boundary case", largest - boundary));
    end
    nak_replay_worst = boundary;
    $display("FIGURE nak_replay_cycles %0d", nak_replay_worst);
    if (nak_replay_worst > 8) begin
      fail($sformatf("nak to replay %0d cycles, above 8", nak_replay_worst));
    end
    settle_and_check("latency", 0);
  endtask

  task automatic pulse_tx_reset(input string what);
    wait_ps(random_range(1, 3000));
    tx_rst_n = 1'b0;
    wait_ns(34);
    tx_rst_n = 1'b1;
    wait_link_up(4000, what);
    wait_flits(10);
  endtask

  // Lane skew from 0 to DESKEW_DEPTH beats with part-beat offsets
  task automatic run_deskew();
    int skews [LANES];
    logic [31:0] delay_low;
    logic [31:0] delay_high;
    int tap;
    real lowest;
    real highest;
    real sum;
    bring_up_loopback("deskew");
    for (int largest = 0; largest <= DESKEW_DEPTH * 1000; largest += 1000) begin
      int span;
      span = (largest == 0) ? 0 : largest - random_range(0, 400);
      if (largest == DESKEW_DEPTH * 1000) span = largest;
      for (int k = 0; k < LANES; k++) begin
        skews[k] = random_range(0, span);
      end
      skews[random_range(0, 7)] = 0;
      skews[random_range(8, 15)] = span;
      clear_events();
      retrain_rx(skews, $sformatf("deskew %0d ps", span));
      wait_flits(40);
      reg_read(REG_LANE_DELAY_LO, delay_low);
      reg_read(REG_LANE_DELAY_HI, delay_high);
      lowest = 1.0e9;
      highest = -1.0e9;
      for (int k = 0; k < LANES; k++) begin
        tap = (k < 8) ? int'(delay_low[4*k +: 4]) : int'(delay_high[4*(k-8) +: 4]);
        if (tap > DESKEW_DEPTH + 2) begin
          fail($sformatf("lane %0d tap %0d beyond the delay line", k, tap));
        end
        sum = real'(tap) + real'(skews[k]) / 1000.0;
        if (sum < lowest) lowest = sum;
        if (sum > highest) highest = sum;
      end
      note($sformatf("deskew: span %0d ps, taps 0x%08h%08h, tap plus skew from %.2f to %.2f", span, delay_high, delay_low, lowest, highest));
      if (highest - lowest > 2.0) begin
        fail($sformatf("deskew %0d ps: taps do not follow the skew", span));
      end
      expect_no_event(EVENT_SKEW_RANGE, "deskew");
      expect_no_event(EVENT_EB_OVERFLOW, "deskew");
      expect_no_event(EVENT_CRC_ERROR, "deskew");
    end
    settle_and_check("deskew", 0);
  endtask

  // An access in flight as a reset asserts
  task automatic access_at_reset_assert(input int which, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    fork
      axi_read(REG_SEQ_STATE, data, response, done);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #300ps;
        case (which)
          0: core_rst_n = 1'b0;
          1: rx_rst_n = 1'b0;
          2: tx_rst_n = 1'b0;
          default: begin
            cfg_rst_n = 1'b0;
            axi_abort = 1;
          end
        endcase
      end
    join
    axi_abort = 0;
    case (which)
      0: if (!done || (response != RESP_SLVERR && response != RESP_OKAY)) fail($sformatf("%s: read at core reset answered %0d", what, response));
      1, 2: if (!done || response != RESP_OKAY) fail($sformatf("%s: read at reset answered %0d", what, response));
      default: if (done) fail($sformatf("%s: read abandoned by the cfg reset answered %0d", what, response));
    endcase
    note($sformatf("%s: access at reset assertion answered %s", what, done ? $sformatf("%0d", response) : "nothing"));
  endtask

  // An access in the first cycle after a reset ends
  task automatic access_after_release(input int which, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(REG_SEQ_STATE, data, response, done);
    if (!done) begin
      fail($sformatf("%s: first access after release got no response", what));
    end else if (which == 0 && response != RESP_SLVERR && response != RESP_OKAY) begin
      fail($sformatf("%s: first access after core release answered %0d", what, response));
    end else if (which != 0 && response != RESP_OKAY) begin
      fail($sformatf("%s: first access after release answered %0d", what, response));
    end
    axi_read(REG_CONTROL, data, response, done);
    if (!done || response != RESP_OKAY) begin
      fail($sformatf("%s: CONTROL read after release answered %0d", what, response));
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    string names [4] = '{"core", "rx", "tx", "cfg"};
    random_skews(2500);
    bring_up_loopback("resets");
    for (int which = 0; which < 4; which++) begin
      string what;
      what = {names[which], " reset"};
      wait_flits(random_range(30, 60));
      if (which == 0) begin
        scoreboard.expect_sequence_reset(1);
      end
      if (which == 3) begin
        scoreboard.expect_prbs_reload();
      end
      access_at_reset_assert(which, what);
      wait_ns(35);
      @(posedge cfg_clk);
      #400ps;
      case (which)
        0: core_rst_n = 1'b1;
        1: rx_rst_n = 1'b1;
        2: tx_rst_n = 1'b1;
        default: cfg_rst_n = 1'b1;
      endcase
      if (which == 3) begin
        // the third cfg_clk edge after release ends the synchronizer
        wait_cfg(2);
        access_after_release(which, what);
        expect_link_disabled(what);
        expect_read(REG_CONTROL, 32'h0000_00F0, "CONTROL after cfg reset");
        expect_read(REG_CREDIT_POOL, 32'h1010_1010, "CREDIT_POOL after cfg reset");
        start_traffic();
      end else begin
        access_after_release(which, what);
      end
      if (which == 0) begin
        logic [31:0] status;

        // no training block has come back yet
        reg_read(REG_STATUS, status);
        if (status[3:2] != 2'b00 || status[1:0] == 2'(LINK_UP)) begin
          fail($sformatf("%s: STATUS 0x%08h just after the core reset", what, status));
        end
      end
      wait_link_up(4000, what);
      note($sformatf("%s: link up again", what));
      wait_flits(60);
      settle_and_check(what, 1);
    end

    // an rx reset while lanes 5 to 7 have no clock, released before their clocks return
    wait_flits(40);
    clear_events();
    for (int k = 5; k <= 7; k++) begin
      phy.lane_hold[k] = 1;
    end
    wait_ns(12);
    rx_rst_n = 1'b0;
    wait_ns(30);
    rx_rst_n = 1'b1;
    wait_ns(30);
    for (int k = 5; k <= 7; k++) begin
      phy.lane_hold[k] = 0;
    end
    wait_link_retrained(4000, "rx reset with stopped lane clocks");
    note("rx reset with stopped lane clocks: link up again");

    // clear the overflows of the running lanes, which filled while lanes 5 to 7 had no clock
    reg_write(REG_LANE_OVERFLOW, 32'h0000_FFFF);
    clear_events();
    wait_flits(60);
    settle_and_check("rx reset with stopped lane clocks", 1);
  endtask

  // Resets at their minimum length, alone and together, from random states
  task automatic run_minimum_resets();
    string names [2] = '{"core", "cfg"};
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    random_skews(1800);
    bring_up_loopback("minimum resets");
    for (int round = 0; round < 6; round++) begin
      int mask;
      string what;
      mask = (round < 4) ? (1 << round) : 15;
      what = $sformatf("32 ns reset mask %0d", mask);
      wait_flits(random_range(8, 40));
      if (mask[0]) scoreboard.expect_sequence_reset(1);
      if (mask[3]) scoreboard.expect_prbs_reload();
      wait_ps(random_range(1, 2000));
      if (mask[0]) core_rst_n = 1'b0;
      if (mask[1]) rx_rst_n = 1'b0;
      if (mask[2]) tx_rst_n = 1'b0;
      if (mask[3]) cfg_rst_n = 1'b0;
      #32ns;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_cfg(2);
      access_after_release(mask[3] ? 3 : (mask[0] ? 0 : 1), what);
      if (mask[3]) begin
        start_traffic();
      end
      wait_link_up(4000, what);
      wait_flits(30);
      settle_and_check(what, 1);
    end

    // a 32 ns core or cfg reset in each cycle of a core register read
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 6; offset++) begin
        string what;
        what = $sformatf("%s reset %0d cfg cycles into a read", names[which], offset);
        note(what);
        if (which == 0) scoreboard.expect_sequence_reset(1);
        if (which == 1) scoreboard.expect_prbs_reload();
        if (which == 1) axi_abort = 0;
        fork
          axi_read(REG_TX_DATA_COUNT, data, response, done);
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge cfg_clk);
            #200ps;
            if (which == 0) core_rst_n = 1'b0; else cfg_rst_n = 1'b0;
            if (which == 1) axi_abort = 1;
            #32ns;
            if (which == 0) core_rst_n = 1'b1; else cfg_rst_n = 1'b1;
          end
        join
        axi_abort = 0;
        arvalid = 1'b0;
        rready = 1'b0;
        if (which == 0 && done && response != RESP_OKAY && response != RESP_SLVERR) begin
          fail($sformatf("%s: answered %0d", what, response));
        end
        if (which == 0 && !done) begin
          fail($sformatf("%s: no response", what));
        end
        wait_cfg(3);
        expect_read(REG_ID, 32'hD2D0_0100, what);
        if (which == 1) begin
          start_traffic();
        end
        wait_link_up(4000, what);
        wait_flits(10);
      end
    end
    settle_and_check("minimum resets", 0);
  endtask

  // One error draws one nak, withheld acks, periodic corruption
  task automatic run_nak();
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    logic [31:0] crc_errors;
    logic [31:0] events;
    real throughput;
    int corruptions;
    random_skews(2000);
    bring_up_loopback("nak");
    scoreboard.strict_naks = 1;
    wait_flits(30);

    // one corrupted flit
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    script_entry(0, 40, script_high(ACTION_CORRUPT, 9, 5, 16'h8001, 0));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_corruption(9, 5, 16'h8001);
    reg_write(REG_CAPTURE_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_CONTROL, (32'd400 << 16) | (32'h10 << 8) | 32'h1);
    script_start();
    wait_script_done(4000, "one error");
    wait_flits(30);
    scoreboard.start_window();
    wait_flits(200);
    scoreboard.stop_window();
    throughput = scoreboard.window_throughput();
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    note($sformatf("one error: %0d nak, %0d replays, then %.3f GB/s", naks_after - naks_before, scoreboard.replays, throughput));
    if (naks_after - naks_before != 1 || scoreboard.dut_naks != 1) begin
      fail($sformatf("one error drew %0d naks (%0d at the pins)", naks_after - naks_before, scoreboard.dut_naks));
    end
    if (throughput < 32.0) begin
      fail($sformatf("rate after one error %.3f, not full", throughput));
    end
    settle_and_check("one error", 1);
    script_stop();
    check_replay_capture("one error");

    // a timeout below 64 acts as 64: replays under withheld acks stay 64 cycles apart
    reg_write(REG_REPLAY_TIMEOUT, 32'd10);
    scoreboard.allow_ack_none = 1;
    scoreboard.replay_cycles.delete();
    script_entry(0, 30, script_high(ACTION_WITHHOLD_ACK, 0, 0, 0, 40));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    script_start();
    wait_script_done(4000, "timeout clamp");
    wait_flits(80);
    scoreboard.allow_ack_none = 0;
    begin
      int shortest;
      shortest = 1 << 30;
      for (int i = 1; i < scoreboard.replay_cycles.size(); i++) begin
        if (int'(scoreboard.replay_cycles[i] - scoreboard.replay_cycles[i-1]) < shortest) begin
          shortest = int'(scoreboard.replay_cycles[i] - scoreboard.replay_cycles[i-1]);
        end
      end
      // replays start at flit boundaries, so 64 cycles (60 ns) can show as 52 ns at the pins
      note($sformatf("REPLAY_TIMEOUT 10: %0d replays, at least %0d ns apart", scoreboard.replay_cycles.size(), shortest));
      if (scoreboard.replay_cycles.size() < 2 || shortest < 48) begin
        fail($sformatf("REPLAY_TIMEOUT 10 does not act as 64 cycles (%0d replays, %0d ns apart)", scoreboard.replay_cycles.size(), shortest));
      end
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h400);
    settle_and_check("timeout clamp", 1);
    script_stop();

    // withheld acks for 48 flits, long enough for one replay timeout
    reg_write(REG_REPLAY_TIMEOUT, 32'd256);
    clear_events();
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    scoreboard.allow_ack_none = 1;
    script_entry(0, 30, script_high(ACTION_WITHHOLD_ACK, 0, 0, 0, 48));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    script_start();
    wait_script_done(4000, "withheld acks");
    wait_flits(80);
    scoreboard.allow_ack_none = 0;
    scoreboard.start_window();
    wait_flits(200);
    scoreboard.stop_window();
    throughput = scoreboard.window_throughput();
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    reg_read(REG_EVENT_STATUS, events);
    note($sformatf("withheld acks: %0d naks, timeout event %0d, then %.3f GB/s", naks_after - naks_before, events[EVENT_REPLAY_TIMEOUT], throughput));
    if (naks_after != naks_before) begin
      fail("withheld acks drew a nak");
    end
    if (!events[EVENT_REPLAY_TIMEOUT]) begin
      fail("withheld acks did not time out");
    end
    if (throughput < 32.0) begin
      fail($sformatf("rate after withheld acks %.3f, not full", throughput));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h400);
    settle_and_check("withheld acks", 1);
    script_stop();

    // a script across the bank boundary that stops after entry 511
    run_long_script("both banks");
    run_dense_script("dense script");

    // one corruption every 32 flits over 1,100 flits
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    reg_read(REG_CRC_ERROR_COUNT, crc_errors);
    corruptions = 34;
    for (int i = 0; i < corruptions; i++) begin
      int lane;
      lane = i % LANES;
      script_entry(i, 20 + 32 * i, script_high(ACTION_CORRUPT, lane, i % FLIT_BEATS, 16'h0100, 0));
      scoreboard.expect_corruption(lane, i % FLIT_BEATS, 16'h0100);
    end
    script_entry(corruptions, 0, script_high(ACTION_END, 0, 0, 0, 0));

    // an entry past END must never fire
    script_entry(corruptions + 1, 20 + 32 * corruptions, script_high(ACTION_CORRUPT, 5, 2, 16'h0100, 0));
    script_start();
    wait_script_done(20000, "periodic corruption");
    begin
      logic [31:0] script_status;
      reg_read(REG_SCRIPT_STATUS, script_status);
      if (script_status[9] || !script_status[10]) begin
        fail($sformatf("periodic corruption: engine not stopped at END (SCRIPT_STATUS 0x%08h)", script_status));
      end
    end
    wait_flits(40);
    wait_flits(40);
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    note($sformatf("periodic corruption: %0d naks for %0d errors", naks_after - naks_before, corruptions));
    if (naks_after - naks_before != corruptions) begin
      fail($sformatf("%0d corruptions drew %0d naks", corruptions, naks_after - naks_before));
    end
    expect_read(REG_CRC_ERROR_COUNT, crc_errors + corruptions, "periodic corruption");
    settle_and_check("periodic corruption", 0);
    script_stop();
    if (scoreboard.corruptions.size() != 0) begin
      fail($sformatf("%0d scripted corruptions never seen", scoreboard.corruptions.size()));
    end
  endtask

  // Largest skew, a full lane shift under traffic, naks around it
  task automatic run_shift();
    int skews [LANES];
    logic [31:0] shift_low;
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    logic [31:0] events;
    logic [31:0] status;
    int state;
    int cycles;
    int largest_skew;

    // Keep the wire skew within DESKEW_DEPTH beats so that a full shift of lane 0 stays in range
    largest_skew = DESKEW_DEPTH * 1000;
    void'($value$plusargs("largest_skew_ps=%d", largest_skew));
    for (int k = 0; k < LANES; k++) begin
      skews[k] = random_range(0, largest_skew);
    end
    skews[0] = 0;
    skews[1] = largest_skew;
    set_skews(skews);
    bring_up_loopback("shift");
    wait_flits(30);
    clear_events();

    // shift lane 0 by half the range, then clear it with a tx reset
    script_entry(0, 30, script_high(ACTION_SHIFT, 0, 0, 0, DESKEW_DEPTH / 2));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_shift(0, DESKEW_DEPTH / 2);
    script_start();
    wait_script_done(4000, "half shift");
    wait_link_retrained(4000, "half shift");
    wait_flits(20);
    expect_read(REG_LANE_SHIFT_LO, 32'(DESKEW_DEPTH / 2), "half shift");
    settle_and_check("half shift", 1);
    script_stop();
    pulse_tx_reset("clear half shift");
    expect_read(REG_LANE_SHIFT_LO, 32'h0, "shift after a tx reset");

    // shift lane 0 by the whole range
    clear_events();
    script_entry(0, 30, script_high(ACTION_SHIFT, 0, 0, 0, DESKEW_DEPTH));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_shift(0, DESKEW_DEPTH);
    script_start();
    wait_script_done(4000, "full shift");
    wait_link_retrained(3000, "full shift");
    reg_read(REG_LANE_SHIFT_LO, shift_low);
    if (shift_low[3:0] != 4'(DESKEW_DEPTH)) begin
      fail($sformatf("LANE_SHIFT_LO 0x%08h after a shift of %0d", shift_low, DESKEW_DEPTH));
    end
    reg_read(REG_EVENT_STATUS, events);
    note($sformatf("full shift: EVENT_STATUS 0x%08h, LANE_SHIFT_LO 0x%08h", events, shift_low));
    if (events[EVENT_EB_OVERFLOW] || events[EVENT_SKEW_RANGE]) begin
      fail("overflow or skew range at the full shift");
    end
    expect_read(REG_LANE_OVERFLOW, 32'h0, "full shift");
    script_stop();
    link_state(state, status);
    if (state != LINK_UP) begin
      logic [31:0] delay_low;
      logic [31:0] delay_high;
      reg_read(REG_LANE_DELAY_LO, delay_low);
      reg_read(REG_LANE_DELAY_HI, delay_high);
      fail($sformatf("full shift: link not up (STATUS 0x%08h, taps 0x%08h%08h)", status, delay_high, delay_low));

      // recover with a tx reset so that the later cases still run
      note("full shift: clearing the shift with a tx reset");
      pulse_tx_reset("recover from the full shift");
      settle_and_check("after the full shift", 1);
    end else begin
      real rate;
      wait_flits(20);
      reg_read(REG_CRC_ERROR_COUNT, crc_before);
      measure_lane_rate(1, 2000, rate);
      note($sformatf("full shift: %.3f words per tx_clk cycle on lane 1", rate));
      if (rate < 0.85) begin
        fail($sformatf("full shift of lane 0 carries %.3f beats per cycle, below 0.854", rate));
      end
      wait_flits(50);
      reg_read(REG_CRC_ERROR_COUNT, crc_after);
      if (crc_after != crc_before) begin
        fail($sformatf("%0d CRC errors after retraining at the full shift", crc_after - crc_before));
      end
      settle_and_check("full shift", 1);

      // a nak at the full shift
      scoreboard.strict_naks = 1;
      measure_nak_replay("nak at the full shift", 30, cycles);
      scoreboard.strict_naks = 0;
      settle_and_check("nak at the full shift", 1);
      pulse_tx_reset("clear the full shift");
    end

    // a shift beyond the range is refused and not made
    clear_events();
    script_entry(0, 20, script_high(ACTION_SHIFT, 0, 0, 0, DESKEW_DEPTH / 2));
    script_entry(1, 21, script_high(ACTION_SHIFT, 0, 0, 0, DESKEW_DEPTH / 2 + 1));
    script_entry(2, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_shift(0, DESKEW_DEPTH / 2);
    script_start();
    wait_flits(60);
    script_stop();
    reg_read(REG_EVENT_STATUS, events);
    if (!events[EVENT_SCRIPT_ERROR]) begin
      fail("shift beyond DESKEW_DEPTH not refused");
    end
    expect_read(REG_LANE_SHIFT_LO, 32'(DESKEW_DEPTH / 2), "refused shift");
    pulse_tx_reset("clear the refused shift");
    settle_and_check("refused shift", 1);

    // four beats on lane 4 keep full rate, also while TX_DATA_ENABLE toggles
    begin
      real rate;
      pulse_tx_reset("before the lane 4 shift");
      clear_events();
      script_entry(0, 20, script_high(ACTION_SHIFT, 4, 0, 0, 4));
      script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
      scoreboard.expect_shift(4, 4);
      script_start();
      wait_script_done(4000, "lane 4 shift");
      wait_link_retrained(3000, "lane 4 shift");
      script_stop();
      clear_events();
      expect_read(REG_LANE_SHIFT_LO, 32'h0004_0000, "shift of lane 4");
      wait_flits(20);
      measure_lane_rate(4, 1500, rate);
      note($sformatf("lane 4 shifted by 4: %.3f words per tx_clk cycle", rate));
      if (rate < 0.99) begin
        fail($sformatf("a 4-beat shift of lane 4 carries %.3f beats per cycle, not full rate", rate));
      end
      for (int i = 0; i < 12; i++) begin
        stop_traffic();
        wait_ps(random_range(0, 30000));
        start_traffic();
        wait_ps(random_range(0, 30000));
      end
      settle_and_check("lane 4 shift", 1);
      expect_no_event(EVENT_CRC_ERROR, "lane 4 shift");
      expect_no_event(EVENT_EB_OVERFLOW, "lane 4 shift");
    end

    // a nak while a shift is made, at several distances, the last one a full shift
    for (int distance = 4; distance <= 12; distance += 4) begin
      string what;
      int beats;
      beats = (distance == 12) ? DESKEW_DEPTH : DESKEW_DEPTH / 2;
      what = $sformatf("nak during a %0d-beat shift %0d flits later", beats, distance);
      pulse_tx_reset(what);
      wait_flits(20);
      clear_events();
      script_entry(0, 20, script_high(ACTION_CORRUPT, 6, 1, 16'h0040, 0));
      script_entry(1, 20 + distance, script_high(ACTION_SHIFT, 0, 0, 0, beats));
      script_entry(2, 0, script_high(ACTION_END, 0, 0, 0, 0));
      scoreboard.expect_corruption(6, 1, 16'h0040);
      scoreboard.expect_shift(0, beats);
      script_start();
      wait_script_done(4000, what);
      wait_link_retrained(3000, what);
      wait_flits(40);
      settle_and_check(what, 1);
      script_stop();
    end

    // lane 11 shifted again and again up to the whole range, in steps one to three flits apart
    //
    // Lane 11 takes no wire skew, so that the whole shift stays within the
    // far side's range.
    begin
      int steps [7][DESKEW_DEPTH];
      int spacing [7];
      skews[11] = 0;
      retrain_rx(skews, "lane 11 without wire skew");
      steps = '{'{1, 1, 1, 1, 1, 1}, '{2, 3, 1, 0, 0, 0}, '{5, 1, 0, 0, 0, 0}, '{1, 5, 0, 0, 0, 0}, '{3, 2, 1, 0, 0, 0},
                '{2, 2, 2, 0, 0, 0}, '{1, 1, 1, 1, 1, 1}};
      spacing = '{1, 1, 1, 1, 1, 3, 2};
      foreach (steps[i]) begin
        repeat_lane_shift(11, steps[i], spacing[i], i == 0);
      end
      pulse_tx_reset("clear the repeated shifts");
    end
  endtask

  // Stop tx_clk and every lane clock for the same whole number of beats
  //
  // The hold starts 600 ps after a tx_clk rise, so that every lane clock
  // misses exactly as many edges as tx_clk, whatever its phase.
  task automatic pause_phy_clocks(input int beats);
    @(posedge tx_clk);
    #600ps;
    tx_clock_hold = 1;
    for (int k = 0; k < LANES; k++) begin
      phy.lane_hold[k] = 1;
    end
    wait_ns(beats);
    tx_clock_hold = 0;
    for (int k = 0; k < LANES; k++) begin
      phy.lane_hold[k] = 0;
    end
  endtask

  // Shift one lane in steps a few flits apart to DESKEW_DEPTH, then stall traffic and check every flit
  //
  // A shift at the next step would go past the range, so it must be refused
  // and leave the total as it is.
  task automatic repeat_lane_shift(input int lane, input int steps [DESKEW_DEPTH], input int spacing, input bit measure);
    string what;
    int entry;
    int total;
    int unsigned lost_before;
    int unsigned flits_before;
    logic [31:0] events;
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    logic [31:0] expected_shift [2];
    what = $sformatf("lane %0d shifted by", lane);
    total = 0;
    foreach (steps[i]) begin
      if (steps[i] > 0) begin
        what = $sformatf("%s %0d", what, steps[i]);
        total += steps[i];
      end
    end
    what = (spacing == 1) ? $sformatf("%s at consecutive flits", what) : $sformatf("%s, %0d flits apart", what, spacing);
    if (total != DESKEW_DEPTH) begin
      fail($sformatf("%s: the steps add up to %0d, not DESKEW_DEPTH", what, total));
      return;
    end
    note(what);
    pulse_tx_reset(what);
    wait_flits(20);
    clear_events();

    // write the shifts and the refused one
    entry = 0;
    foreach (steps[i]) begin
      if (steps[i] > 0) begin
        script_entry(entry, 20 + spacing * entry, script_high(ACTION_SHIFT, lane, 0, 0, steps[i]));
        scoreboard.expect_shift(lane, steps[i]);
        entry++;
      end
    end
    script_entry(entry, 20 + spacing * entry, script_high(ACTION_SHIFT, lane, 0, 0, 1));
    script_entry(entry + 1, 0, script_high(ACTION_END, 0, 0, 0, 0));

    // the transmit monitor must follow every shift, so that no flit goes unchecked
    lost_before = scoreboard.tx_monitor.align_errors;
    flits_before = scoreboard.flit_count;
    script_start();
    wait_script_done(8000, what);
    wait_flits(20);
    wait_link_up(4000, what);
    wait_flits(20);
    script_stop();
    if (scoreboard.tx_monitor.align_errors != lost_before) begin
      fail($sformatf("%s: the transmit monitor lost the lanes %0d times, so flits went unchecked", what,
                     scoreboard.tx_monitor.align_errors - lost_before));
    end
    note($sformatf("%s: %0d flits checked at the pins", what, scoreboard.flit_count - flits_before));

    // check the totals and the flags
    expected_shift[0] = 0;
    expected_shift[1] = 0;
    expected_shift[lane / 8] = 32'(DESKEW_DEPTH) << (4 * (lane % 8));
    expect_read(REG_LANE_SHIFT_LO, expected_shift[0], what);
    expect_read(REG_LANE_SHIFT_HI, expected_shift[1], what);
    reg_read(REG_EVENT_STATUS, events);
    if (!events[EVENT_SCRIPT_ERROR]) begin
      fail($sformatf("%s: a shift past DESKEW_DEPTH was not refused (EVENT_STATUS 0x%08h)", what, events));
    end
    if (events[EVENT_EB_OVERFLOW] || events[EVENT_SKEW_RANGE]) begin
      fail($sformatf("%s: overflow or skew range (EVENT_STATUS 0x%08h)", what, events));
    end
    expect_read(REG_LANE_OVERFLOW, 32'h0, what);

    // run at the whole shift, with and without new data
    clear_events();
    reg_read(REG_CRC_ERROR_COUNT, crc_before);
    if (measure) begin
      real rate;
      measure_lane_rate(lane, 1500, rate);
      note($sformatf("%s: %.3f words per tx_clk cycle", what, rate));
      if (rate < 0.85) begin
        fail($sformatf("%s: %.3f beats per cycle, below 0.854", what, rate));
      end
    end
    for (int i = 0; i < 6; i++) begin
      stop_traffic();
      wait_ps(random_range(0, 20000));
      start_traffic();
      wait_ps(random_range(0, 20000));
    end

    // stop the PHY clocks for a while, so that every transmit FIFO fills and the builder must wait
    if (measure) begin
      for (int i = 0; i < 3; i++) begin
        pause_phy_clocks(random_range(20, 120));
        wait_flits(10);
      end
    end
    wait_flits(20);
    reg_read(REG_CRC_ERROR_COUNT, crc_after);
    if (crc_after != crc_before) begin
      fail($sformatf("%s: %0d CRC errors at the whole shift", what, crc_after - crc_before));
    end
    expect_no_event(EVENT_LINK_DOWN, what);
    expect_no_event(EVENT_SCRIPT_ERROR, what);
    settle_and_check(what, 1);
  endtask

  // Each lane in turn the latest by phase, then elastic buffers filled by a stopped lane clock
  task automatic run_lanes();
    int skews [LANES];
    int stopped [2] = '{0, 9};
    int late [2] = '{4, 40};
    logic [31:0] overflow;
    real lowest_latency;
    real highest_latency;
    random_skews(2000);
    bring_up_loopback("lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      string what;
      real latency;
      what = $sformatf("lane %0d latest", lane);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = (k == lane) ? 950 : 300;
      end

      // release every lane in the same beat, so that no release offset adds to the latency
      rx_rst_n = 1'b0;
      wait_ns(34);
      set_skews(skews);
      @(posedge tx_clk);
      #100ps;
      rx_rst_n = 1'b1;
      wait_link_up(4000, what);
      clear_events();
      wait_flits(10);
      measure_rx_latency(what, latency);
      if (lane == 0) begin
        lowest_latency = latency;
        highest_latency = latency;
      end
      if (latency < lowest_latency) lowest_latency = latency;
      if (latency > highest_latency) highest_latency = latency;
      expect_no_event(EVENT_CRC_ERROR, what);
      expect_no_event(EVENT_EB_OVERFLOW, what);
      expect_read(REG_LANE_OVERFLOW, 32'h0, what);
    end
    note($sformatf("lane phases: receive latency %.2f to %.2f cycles over the latest lane", lowest_latency, highest_latency));
    if (highest_latency - lowest_latency > 0.5) begin
      fail($sformatf("receive latency depends on which lane is latest (%.2f to %.2f cycles)", lowest_latency, highest_latency));
    end
    settle_and_check("lane phases", 1);

    // six missing edges on one lane leave the other buffers short of full
    foreach (stopped[i]) begin
      string what;
      int lane;
      lane = stopped[i];
      what = $sformatf("lane %0d clock stopped for 6 cycles", lane);
      note(what);
      clear_events();
      @(posedge tx_clk);
      phy.lane_hold[lane] = 1;
      repeat (6) @(posedge tx_clk);
      phy.lane_hold[lane] = 0;
      wait_flits(10);
      expect_read(REG_LANE_OVERFLOW, 32'h0, what);
      expect_no_event(EVENT_EB_OVERFLOW, what);

      // 24 missing edges overflow every running lane
      what = $sformatf("lane %0d clock stopped for 24 cycles", lane);
      retrain_rx(skews, what);
      clear_events();
      @(posedge tx_clk);
      phy.lane_hold[lane] = 1;
      repeat (24) @(posedge tx_clk);
      phy.lane_hold[lane] = 0;
      wait_flits(10);
      reg_read(REG_LANE_OVERFLOW, overflow);
      note($sformatf("%s: LANE_OVERFLOW 0x%04h", what, overflow[15:0]));
      if (overflow != (32'hFFFF & ~(32'h1 << lane))) begin
        fail($sformatf("%s: LANE_OVERFLOW 0x%08h, expected every lane but %0d", what, overflow, lane));
      end
      reg_read(REG_EVENT_STATUS, overflow);
      if (!overflow[EVENT_EB_OVERFLOW] || !overflow[EVENT_LINK_DOWN]) begin
        fail($sformatf("%s: EVENT_STATUS 0x%08h lacks EB_OVERFLOW or LINK_DOWN", what, overflow));
      end
      retrain_rx(skews, what);
      reg_write(REG_LANE_OVERFLOW, 32'h0000_FFFF);
      clear_events();
      wait_flits(30);
      settle_and_check(what, 1);
    end

    // every lane but 4 one beat late, so that lane 4 alone holds the fewest transmit entries
    //
    // Lane 11 goes to the full range, which runs the other FIFOs near empty
    // and its own near full.
    begin
      string what;
      what = "every lane but 4 shifted";
      note(what);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = (k == 4) ? 1300 : 300;
      end
      retrain_rx(skews, what);
      shift_all_but_lane4(what, DESKEW_DEPTH);
      wait_flits(20);
      expect_clean_flits(what, 250);
    end

    // the same shifts with no wire skew, so lane 4 alone reaches the far side one beat early
    begin
      string what;
      logic [31:0] taps [2];
      what = "every lane but 4 shifted, no wire skew";
      note(what);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 300;
      end
      retrain_rx_same_beat(skews, what);
      shift_all_but_lane4(what, 1);

      // retrain with every lane released in one beat, so that the taps show the shifts alone
      retrain_rx_same_beat(skews, what);
      reg_read(REG_LANE_DELAY_LO, taps[0]);
      reg_read(REG_LANE_DELAY_HI, taps[1]);
      note($sformatf("%s: taps 0x%08h%08h", what, taps[1], taps[0]));
      for (int k = 0; k < LANES; k++) begin
        if (k != 4 && lane_tap(taps, 4) - lane_tap(taps, k) != 1) begin
          fail($sformatf("%s: lane 4 tap %0d, lane %0d tap %0d, expected lane 4 one beat more", what, lane_tap(taps, 4), k, lane_tap(taps, k)));
        end
      end
      expect_clean_flits(what, 100);
    end

    // an rx reset while lane 6 has no clock, which returns during the reset or up to two beats after it
    for (int round = 0; round < 2; round++) begin
      string what;
      what = $sformatf("rx reset with lane 6 stopped, clock back %s release", round ? "after" : "before");
      note(what);
      phy.lane_hold[6] = 1;
      wait_ps(random_range(2000, 12000));
      rx_rst_n = 1'b0;
      wait_ns(16);
      if (round == 0) phy.lane_hold[6] = 0;
      wait_ns(18);
      rx_rst_n = 1'b1;
      wait_ps(random_range(200, 1800));
      phy.lane_hold[6] = 0;
      wait_link_retrained(4000, what);
      reg_write(REG_LANE_OVERFLOW, 32'h0000_FFFF);
      clear_events();
      wait_flits(40);
      expect_no_event(EVENT_CRC_ERROR, what);
      settle_and_check(what, 1);
    end

    // an rx reset in which lane 6 takes one clock edge and then stops
    //
    // That edge clears lane 6's write side, so a clock back 4 beats after
    // release reads as a late release, and one back after 40 beats leaves
    // every other lane overflowed and lane 6 empty.
    for (int k = 0; k < LANES; k++) begin
      skews[k] = 300;
    end
    retrain_rx_same_beat(skews, "lane 6 stopped in reset");
    foreach (late[i]) begin
      string what;
      logic [31:0] taps [2];
      what = $sformatf("lane 6 stopped after one edge in reset, back %0d ns after release", late[i]);
      note(what);
      clear_events();
      @(posedge rx_clk[6]);
      #100ps;
      rx_rst_n = 1'b0;
      @(posedge rx_clk[6]);
      #100ps;
      phy.lane_hold[6] = 1;
      wait_ns(34);
      rx_rst_n = 1'b1;
      wait_ns(late[i]);
      phy.lane_hold[6] = 0;
      if (late[i] <= DESKEW_DEPTH) begin
        wait_link_retrained(4000, what);
        wait_flits(20);
        reg_read(REG_LANE_DELAY_LO, taps[0]);
        reg_read(REG_LANE_DELAY_HI, taps[1]);
        note($sformatf("%s: taps 0x%08h%08h", what, taps[1], taps[0]));
        for (int k = 0; k < LANES; k++) begin
          int lead;
          lead = lane_tap(taps, 6) - lane_tap(taps, k);
          if (k != 6 && (lead < late[i] - 1 || lead > late[i] + 1 || lane_tap(taps, k) != lane_tap(taps, 0))) begin
            fail($sformatf("%s: lane 6 tap %0d, lane %0d tap %0d", what, lane_tap(taps, 6), k, lane_tap(taps, k)));
          end
        end
        expect_no_event(EVENT_SKEW_RANGE, what);
        expect_no_event(EVENT_EB_OVERFLOW, what);
        expect_no_event(EVENT_CRC_ERROR, what);
        expect_read(REG_LANE_OVERFLOW, 32'h0, what);
      end else begin
        wait_ns(100);
        reg_read(REG_LANE_OVERFLOW, overflow);
        note($sformatf("%s: LANE_OVERFLOW 0x%04h", what, overflow[15:0]));
        if (overflow != 32'h0000_FFBF) begin
          fail($sformatf("%s: LANE_OVERFLOW 0x%08h, expected every lane but 6", what, overflow));
        end
        wait_link_retrained(4000, what);
        reg_write(REG_LANE_OVERFLOW, 32'h0000_FFFF);
        clear_events();
        wait_flits(20);
        expect_no_event(EVENT_CRC_ERROR, what);
      end
      settle_and_check(what, 1);
    end
  endtask

  // Shift every lane but 4 by one beat at consecutive flits, lane 11 by the given beats
  task automatic shift_all_but_lane4(input string what, input int lane11_beats);
    int entry;
    int beats;
    entry = 0;
    for (int k = 0; k < LANES; k++) begin
      if (k != 4) begin
        beats = (k == 11) ? lane11_beats : 1;
        script_entry(entry, 20 + entry, script_high(ACTION_SHIFT, k, 0, 0, beats));
        scoreboard.expect_shift(k, beats);
        entry++;
      end
    end
    script_entry(entry, 0, script_high(ACTION_END, 0, 0, 0, 0));
    script_start();
    wait_script_done(40000, what);
    wait_link_up(4000, what);
    script_stop();
    expect_read(REG_LANE_SHIFT_LO, 32'h1110_1111, what);
    expect_read(REG_LANE_SHIFT_HI, 32'h1111_1111 + (32'(lane11_beats - 1) << 12), what);
  endtask

  // Count CRC errors over some flits, then settle and clear the shifts
  task automatic expect_clean_flits(input string what, input int flits);
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    clear_events();
    reg_read(REG_CRC_ERROR_COUNT, crc_before);
    wait_flits(flits);
    reg_read(REG_CRC_ERROR_COUNT, crc_after);
    if (crc_after != crc_before) begin
      fail($sformatf("%s: %0d CRC errors in %0d flits", what, crc_after - crc_before, flits));
    end
    expect_no_event(EVENT_LINK_DOWN, what);
    settle_and_check(what, 1);
    pulse_tx_reset("clear the shifts");
    expect_read(REG_LANE_SHIFT_LO, 32'h0, "shifts after a tx reset");
    expect_read(REG_LANE_SHIFT_HI, 32'h0, "shifts after a tx reset");
  endtask

  // Far-side model in place of the loopback
  function automatic int lane_tap(logic [31:0] taps [2], int lane);
    return int'(taps[lane / 8][4 * (lane % 8) +: 4]);
  endfunction

  task automatic run_partner();
    logic [31:0] taps_before [2];
    logic [31:0] taps_after [2];
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    logic [31:0] events;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    random_skews(3000);
    far_mode = 1;
    scoreboard.enable = 1;
    partner.enable = 1;
    partner.data_enable = 1;

    // status beats that are no status word must not bring the link up
    partner.bad_status = 1;
    partner.bad_status_beat = lane_fill(16'h5A03);
    power_on();
    start_traffic();
    expect_training_held("status beat without its tag", 1);
    partner.bad_status_beat = lane_fill(status_word(0, 1));
    partner.bad_status_beat[16*9 +: 16] = status_word(1, 0);
    expect_training_held("status beat with lane 9 unlike the others", 1);
    partner.bad_status_beat = lane_fill(status_word(0, 1) | 16'h0004);
    expect_training_held("status beat with reserved bit 2 set", 1);
    expect_status_faults_per_lane();
    partner.bad_status = 0;
    wait_link_up(4000, "partner");
    note("partner: link up with the far-side model");
    wait_flits(60);
    settle_and_check("partner", 1);

    // a corrupted far-side flit draws one nak
    scoreboard.strict_naks = 1;
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    partner.corrupt_seq = int'(partner.nseq) + 10;
    wait_flits(60);
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    note($sformatf("partner corruption: %0d nak, far side replays %0d", naks_after - naks_before, partner.replays));
    if (naks_after - naks_before != 1) begin
      fail($sformatf("far-side corruption drew %0d naks", naks_after - naks_before));
    end

    // a lost far-side flit draws one nak
    reg_read(REG_NAK_SENT_COUNT, naks_before);
    partner.drop_seq = int'(partner.nseq) + 10;
    wait_flits(60);
    reg_read(REG_NAK_SENT_COUNT, naks_after);
    if (naks_after - naks_before != 1) begin
      fail($sformatf("a lost far-side flit drew %0d naks", naks_after - naks_before));
    end

    // idle beats from the far side
    partner.delay_beats = 5;
    wait_flits(20);
    settle_and_check("partner errors", 1);
    scoreboard.strict_naks = 0;

    // withheld far-side acks time out at the port
    clear_events();
    reg_write(REG_REPLAY_TIMEOUT, 32'd64);
    reg_read(REG_REPLAY_COUNT, replays_before);
    partner.withhold_flits = 30;
    wait_flits(80);
    reg_read(REG_REPLAY_COUNT, replays_after);
    reg_read(REG_EVENT_STATUS, events);
    if (!events[EVENT_REPLAY_TIMEOUT] || replays_after == replays_before) begin
      fail($sformatf("withheld far-side acks: timeout event %0d, replays %0d", events[EVENT_REPLAY_TIMEOUT], replays_after - replays_before));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h400);
    settle_and_check("partner withheld acks", 1);

    // a far-side lane shift forces retraining both ways
    reg_read(REG_LANE_DELAY_LO, taps_before[0]);
    reg_read(REG_LANE_DELAY_HI, taps_before[1]);
    reg_read(REG_REPLAY_COUNT, replays_before);
    partner.shift_beats = 4;
    partner.shift_lane = 11;
    wait_flits(40);
    wait_link_up(4000, "far-side lane shift");
    wait_flits(40);
    reg_read(REG_REPLAY_COUNT, replays_after);
    note($sformatf("far-side lane shift: %0d port replays", replays_after - replays_before));
    settle_and_check("far-side lane shift", 1);

    // lane 11 now arrives 4 beats later than before, relative to every other lane
    reg_read(REG_LANE_DELAY_LO, taps_after[0]);
    reg_read(REG_LANE_DELAY_HI, taps_after[1]);
    note($sformatf("far-side lane shift: taps 0x%08h%08h before, 0x%08h%08h after", taps_before[1], taps_before[0],
                   taps_after[1], taps_after[0]));
    for (int k = 0; k < LANES; k++) begin
      int moved;
      if (k == 11) begin
        continue;
      end
      moved = (lane_tap(taps_after, k) - lane_tap(taps_after, 11)) - (lane_tap(taps_before, k) - lane_tap(taps_before, 11));
      if (moved < 3 || moved > 5) begin
        fail($sformatf("far-side shift of lane 11 by 4: lane %0d tap moved %0d against lane 11", k, moved));
      end
    end

    // a far-side transmit reset alone
    reg_read(REG_REPLAY_COUNT, replays_before);
    partner.tx_reset();
    wait_flits(40);
    wait_link_up(4000, "far-side tx reset");
    wait_flits(40);
    reg_read(REG_REPLAY_COUNT, replays_after);
    note($sformatf("far-side tx reset: %0d port replays, %0d far-side link-ups", replays_after - replays_before, partner.ups));
    settle_and_check("far-side tx reset", 1);

    // a port lane shift that the far side must retrain for
    script_entry(0, 20, script_high(ACTION_SHIFT, 10, 0, 0, 3));
    script_entry(1, 0, script_high(ACTION_END, 0, 0, 0, 0));
    scoreboard.expect_shift(10, 3);
    script_start();
    wait_script_done(4000, "port lane shift");
    wait_flits(40);
    wait_link_up(4000, "port lane shift");
    wait_flits(40);
    settle_and_check("port lane shift", 1);
    script_stop();
    expect_read(REG_LANE_SHIFT_HI, 32'h0000_0300, "port shift of lane 10");
    expect_read(REG_LANE_SHIFT_LO, 32'h0, "port shift of lane 10");

    // a retraining far side whose status beats carry fresh but are no status words
    //
    // The port must keep its sequence state and carry on where it was. Its
    // last received status may still be the aligned one from before.
    partner.bad_status_beat = lane_fill(status_word(1, 1));
    partner.bad_status_beat[16*9 +: 16] = status_word(0, 1);
    partner.bad_status = 1;
    partner.tx_reset();
    expect_training_held("retraining with fresh on every lane but 9", 0);
    partner.bad_status_beat = lane_fill(status_word(1, 1) | 16'h0004);
    expect_training_held("retraining with fresh and reserved bit 2 set", 0);
    partner.bad_status = 0;
    wait_link_up(4000, "after fresh in status beats that are no status words");
    wait_flits(40);
    settle_and_check("fresh in status beats that are no status words", 1);

    // a far-side core reset restarts the sequence numbers through fresh
    partner.core_reset();
    scoreboard.expect_sequence_reset(0);
    wait_flits(40);
    wait_link_up(4000, "far-side core reset");
    wait_flits(60);
    settle_and_check("far-side core reset", 0);
  endtask

  // Break the status word on one lane at a time
  //
  // Every other lane carries a valid aligned status, so the port must check
  // each lane on its own. A fault is held for three training blocks before
  // STATUS is read, and the far side has sent no valid aligned status yet.
  task automatic expect_status_faults_per_lane();
    logic [15:0] good;
    logic [15:0] faults [3];
    string fault_names [3] = '{"a tag bit flipped", "a reserved bit set", "aligned and fresh unlike the others"};
    logic [31:0] status;
    logic [31:0] events;
    good = status_word(0, 1);
    clear_events();
    if (!partner.decoder.aligned()) begin
      fail("status faults per lane: the far side is not aligned, so it sends no status beats to break");
    end

    for (int k = 0; k < LANES; k++) begin
      faults[0] = good ^ (16'h0100 << (k % 8));
      faults[1] = good | (16'h0004 << (k % 6));
      faults[2] = status_word(1, 0);
      for (int f = 0; f < 3; f++) begin
        partner.bad_status_beat = lane_fill(good);
        partner.bad_status_beat[16*k +: 16] = faults[f];
        wait_ns(110);
        reg_read(REG_STATUS, status);

        // Stop at the first fault taken, since the far status that it set stays.
        if (int'(status[1:0]) != LINK_TRAIN || status[3]) begin
          fail($sformatf("status beat with lane %0d word 0x%04h (%s): the port took it as a status word (STATUS 0x%08h)",
                         k, faults[f], fault_names[f], status));
          return;
        end
      end
      note($sformatf("status faults on lane %0d alone: ignored", k));
    end

    reg_read(REG_EVENT_STATUS, events);
    if (events[EVENT_LINK_UP]) begin
      fail($sformatf("status faults per lane: the link came up (EVENT_STATUS 0x%08h)", events));
    end
  endtask

  // Check that the port stays in TRAIN while the far side sends no valid aligned status
  task automatic expect_training_held(input string what, input bit far_unaligned);
    logic [31:0] status;
    logic [31:0] events;
    clear_events();
    wait_ns(1500);
    reg_read(REG_STATUS, status);
    reg_read(REG_EVENT_STATUS, events);
    note($sformatf("%s: STATUS 0x%08h, EVENT_STATUS 0x%08h, far side %s", what, status, events,
                   partner.decoder.aligned() ? "aligned" : "not aligned"));
    if (!partner.decoder.aligned()) begin
      fail($sformatf("%s: the far side never aligned, so it sent no such beat", what));
    end
    if (int'(status[1:0]) != LINK_TRAIN || (far_unaligned && status[3]) || events[EVENT_LINK_UP]) begin
      fail($sformatf("%s: the port took it as a status word (STATUS 0x%08h, EVENT_STATUS 0x%08h)", what, status, events));
    end
  endtask

  // Registers, windows, interrupt and the cfg reset during an access
  task automatic run_config();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    far_mode = 0;
    scoreboard.enable = 1;
    power_on();

    // defaults and the register map
    expect_read(REG_ID, 32'hD2D0_0100, "ID");
    expect_read(REG_STATUS, 32'h0, "STATUS after power-on");
    check_core_reset_access("core reset before link-up");
    expect_read(REG_CONTROL, 32'h0000_00F0, "CONTROL default");
    expect_read(REG_EVENT_STATUS, 32'h0, "EVENT_STATUS default");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE default");
    expect_read(REG_PRBS_SEED, 32'h7FFF_FFFF, "PRBS_SEED default");
    expect_read(REG_CREDIT_POOL, 32'h1010_1010, "CREDIT_POOL default");
    expect_read(REG_REPLAY_TIMEOUT, 32'h0000_0400, "REPLAY_TIMEOUT default");
    expect_read(REG_RETRAIN_LIMIT, 32'h0000_0004, "RETRAIN_LIMIT default");
    expect_read(REG_CAPTURE_CONTROL, 32'h0, "CAPTURE_CONTROL default");
    expect_read(REG_CREDIT_AVAILABLE, 32'h1010_1010, "CREDIT_AVAILABLE after reset");
    expect_read(REG_SEQ_STATE, 32'h0, "SEQ_STATE after reset");
    expect_response(0, 16'h002C, RESP_DECERR);
    expect_response(0, 16'h0100, RESP_DECERR);
    expect_response(0, 16'h2000, RESP_DECERR);
    expect_response(1, 16'h3000, RESP_DECERR);
    expect_response(1, REG_CONTROL, RESP_SLVERR, 4'h3);
    expect_read(REG_CONTROL, 32'h0000_00F0, "CONTROL after a partial write");
    reg_write(REG_ID, 32'h1234_5678);
    expect_read(REG_ID, 32'hD2D0_0100, "ID after a write");
    reg_write(REG_CONTROL, 32'hFFFF_FFF0);
    expect_read(REG_CONTROL, 32'h0000_00F0, "CONTROL reserved bits");
    reg_write(REG_CONTROL, 32'h0000_00F0);
    reg_write(REG_RETRAIN_LIMIT, 32'hFFFF_FFF6);
    expect_read(REG_RETRAIN_LIMIT, 32'h0000_0006, "RETRAIN_LIMIT width");
    reg_write(REG_RETRAIN_LIMIT, 32'h4);

    // script window while stopped and while running
    script_entry(5, 32'h1357_9BDF, 32'h0000_0003);
    expect_read(SCRIPT_WINDOW + 16'd40, 32'h1357_9BDF, "script entry low word");
    expect_read(SCRIPT_WINDOW + 16'd44, 32'h0000_0003, "script entry high word");
    script_entry(0, 32'h7FFF_FFFF, script_high(ACTION_WITHHOLD_ACK, 0, 0, 0, 1));
    script_start();
    wait_cfg(8);
    expect_response(0, SCRIPT_WINDOW + 16'd40, RESP_SLVERR);
    expect_response(1, SCRIPT_WINDOW + 16'd40, RESP_SLVERR);
    script_stop();
    wait_cfg(8);
    expect_read(SCRIPT_WINDOW + 16'd40, 32'h1357_9BDF, "script entry after the engine stops");

    // link up, with the interrupt on LINK_UP
    reg_write(REG_IRQ_ENABLE, 32'h1 << EVENT_LINK_UP);
    start_traffic();
    wait_link_up(3000, "config");
    wait_cfg(4);
    if (!cfg_irq) begin
      fail("cfg_irq low with LINK_UP enabled and set");
    end
    reg_write(REG_EVENT_STATUS, 32'h1 << EVENT_LINK_UP);
    wait_cfg(4);
    if (cfg_irq) begin
      fail("cfg_irq high after LINK_UP was cleared");
    end

    // a core reset after link-up with LINK_ENABLE cleared clears the far side's aligned bit
    reg_read(REG_STATUS, data);
    if (data[3:0] != 4'hE) begin
      fail($sformatf("STATUS 0x%08h with the link up", data));
    end
    stop_traffic();
    wait_flits(20);
    reg_write(REG_CONTROL, CONTROL_ALL_QUEUES);
    wait_flits(4);
    scoreboard.expect_sequence_reset(1);
    check_core_reset_access("core reset after link-up");
    start_traffic();
    wait_link_up(3000, "config after core reset");

    // capture window while armed
    reg_write(REG_CAPTURE_CONTROL, (32'h40 << 8) | 32'h1);
    expect_response(0, CAPTURE_WINDOW, RESP_SLVERR);
    reg_write(REG_CAPTURE_TRIGGER, 32'h1);
    wait_ns(200);
    reg_read(REG_CAPTURE_STATUS, data);
    if (!data[2] || !data[1]) begin
      fail($sformatf("CAPTURE_TRIGGER did not end capture (CAPTURE_STATUS 0x%08h)", data));
    end
    reg_write(REG_CAPTURE_CONTROL, 32'h0);
    reg_read(CAPTURE_WINDOW + 16'(64 * int'(data[12:4]) + 32), data);
    if (!data[30]) begin
      fail($sformatf("trigger entry lacks event tag bit 6 (0x%08h)", data));
    end
    expect_read(CAPTURE_WINDOW + 16'd36, 32'h0, "capture word 9");

    // capture armed with no trigger, a window write refused, then disarmed by clearing ENABLE
    reg_write(REG_CAPTURE_CONTROL, 32'h1);
    expect_response(1, CAPTURE_WINDOW + 16'd64, RESP_SLVERR);
    reg_read(REG_CAPTURE_STATUS, data);
    if (!data[0] || data[1]) begin
      fail($sformatf("capture without a trigger mask: CAPTURE_STATUS 0x%08h", data));
    end
    reg_write(REG_CAPTURE_CONTROL, 32'h0);
    wait_cfg(4);
    reg_read(REG_CAPTURE_STATUS, data);
    if (data[0] || data[1] || data[2]) begin
      fail($sformatf("capture still armed after ENABLE was cleared: CAPTURE_STATUS 0x%08h", data));
    end
    reg_read(REG_STATUS, data);
    if (data[6]) begin
      fail($sformatf("STATUS 0x%08h shows capture armed after ENABLE was cleared", data));
    end

    // a reserved script action stops the engine with SCRIPT_ERROR
    clear_events();
    script_entry(0, 10, 32'h0000_0004);
    script_start();
    wait_flits(30);
    reg_read(REG_SCRIPT_STATUS, data);
    if (data[9]) begin
      fail($sformatf("reserved script action: engine still running (SCRIPT_STATUS 0x%08h)", data));
    end
    reg_read(REG_EVENT_STATUS, data);
    if (!data[EVENT_SCRIPT_ERROR]) begin
      fail($sformatf("reserved script action: no SCRIPT_ERROR (EVENT_STATUS 0x%08h)", data));
    end
    script_stop();
    clear_events();
    check_script_stops();

    // a read response held by rready low stays valid and unchanged
    begin
      logic [31:0] held;
      cfg_step();
      araddr = REG_ID;
      arvalid = 1'b1;
      rready = 1'b0;
      do @(negedge cfg_clk); while (!arready);
      cfg_step();
      arvalid = 1'b0;
      while (!rvalid) @(negedge cfg_clk);
      held = rdata;
      repeat (3) begin
        @(negedge cfg_clk);
        if (!rvalid || rdata !== held) begin
          fail($sformatf("read response changed while rready was low (rvalid %b, rdata 0x%08h)", rvalid, rdata));
        end
      end
      cfg_step();
      rready = 1'b1;
      cfg_step();
      rready = 1'b0;
      if (held !== 32'hD2D0_0100) begin
        fail($sformatf("ID read with rready held low returns 0x%08h", held));
      end
    end

    // a write and a read waiting together: the write goes first
    cfg_step();
    awaddr = REG_IRQ_ENABLE;
    wdata = 32'h0000_0F00;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    araddr = REG_IRQ_ENABLE;
    arvalid = 1'b1;
    rready = 1'b1;
    fork
      begin
        do @(negedge cfg_clk); while (!(awready && wready));
        cfg_step();
        awvalid = 1'b0;
        wvalid = 1'b0;
        while (!bvalid) @(negedge cfg_clk);
        cfg_step();
        bready = 1'b0;
      end
      begin
        do @(negedge cfg_clk); while (!arready);
        cfg_step();
        arvalid = 1'b0;
        while (!rvalid) @(negedge cfg_clk);
        data = rdata;
        cfg_step();
        rready = 1'b0;
      end
    join
    if (data != 32'h0000_0F00) begin
      fail($sformatf("read beside a write returns 0x%08h, the write must go first", data));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // cfg reset during a core read: no response, readies low
    wait_flits(20);
    axi_abort = 0;
    fork
      axi_read(REG_SEQ_STATE, data, response, done);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #500ps;
        cfg_rst_n = 1'b0;
        axi_abort = 1;
      end
    join
    arvalid = 1'b0;
    rready = 1'b0;
    if (done) begin
      fail("read answered after cfg_rst_n asserted during it");
    end
    scoreboard.expect_prbs_reload();
    rready = 1'b1;
    wait_ns(34);
    #300ps;
    cfg_rst_n = 1'b1;
    axi_abort = 0;
    wait_cfg(1);
    if (arready || awready || rvalid || bvalid) begin
      fail("AXI ready or response in the first cfg_clk cycle after release");
    end
    wait_cfg(1);
    rready = 1'b0;
    access_after_release(3, "cfg reset during a read");
    expect_link_disabled("cfg reset during a read");
    expect_read(REG_CONTROL, 32'h0000_00F0, "CONTROL after cfg reset");
    start_traffic();
    wait_link_up(3000, "after cfg reset");
    wait_flits(40);
    settle_and_check("config", 0);

    // scan_mode alone: every clock comes from scan_clk, so registers must advance on it
    scoreboard.enable = 0;
    scan_mode = 1'b1;
    scan_clock_run = 1;
    repeat (4) @(posedge scan_clk);
    note("scan_mode: reading through scan_clk");
    scan_read(REG_ID, data, done);
    if (!done || data !== 32'hD2D0_0100) begin
      fail($sformatf("scan_mode: ID read on scan_clk %s 0x%08h", done ? "returns" : "got no response, data", data));
    end
    begin
      logic [31:0] first_stamp;
      logic [31:0] second_stamp;
      bit first_done;
      int first_edge;
      scan_read(REG_TIMESTAMP, first_stamp, first_done);
      first_edge = scan_edges;
      repeat (20) @(posedge scan_clk);
      scan_read(REG_TIMESTAMP, second_stamp, done);
      note($sformatf("scan_mode: TIMESTAMP %0d then %0d, %0d scan_clk edges apart", first_stamp, second_stamp, scan_edges - first_edge));
      if (!first_done || !done || int'(second_stamp - first_stamp) != scan_edges - first_edge) begin
        fail($sformatf("scan_mode: TIMESTAMP moved %0d over %0d scan_clk edges", second_stamp - first_stamp, scan_edges - first_edge));
      end
    end
    // scan_out is not judged here. The netlists drive it from the chain ends,
    // and this two-state bench cannot see an unknown bit.
    scan_clock_run = 0;
    scan_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    axi_trace = $test$plusargs("axi_trace");
    void'($urandom(seed));
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    note($sformatf("run %s, seed %0d, core_clk period %.6f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "deskew": run_deskew();
      "resets": run_resets();
      "minreset": run_minimum_resets();
      "nak": run_nak();
      "shift": run_shift();
      "partner": run_partner();
      "config": run_config();
      "lanes": run_lanes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
