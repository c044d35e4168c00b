// Four-state run after reset

`timescale 1ps / 1fs

module d2dx_fourstate_tb;

  localparam real CORE_HALF_PS = 470.588;
  localparam real LANE_HALF_PS = 500.0;
  localparam real TX_PHASE_PS = 250.0;
  localparam int SETTLE_CYCLES = 16;
  localparam real MIN_RESET_NS = 32.0;
  localparam real SCAN_HALF_PS = 5000.0;
  localparam int SCAN_CHECK_CYCLES = 32;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [15:0]  rx_clk;
  logic         rx_rst_n;
  logic [255:0] rx_data;
  logic [15:0]  rx_valid;
  logic         tx_clk;
  logic         tx_rst_n;
  wire  [255:0] tx_data;
  wire  [15:0]  tx_valid;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          cfg_irq;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  d2dx_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_irq       (cfg_irq),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs, which must be 0 or 1 from the end of reset on. tx_data
  // is checked as well, because the tx reset clears it and an idle lane
  // sends 0. scan_out is only counted here: with scan_en at 0 it shows the
  // last flop of a chain, which may be a data flop without a reset. The
  // scan flush run judges it.
  localparam int CONTROL_BITS = 16 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1;

  wire [CONTROL_BITS-1:0] control = {
    tx_valid,
    s_axi_awready,
    s_axi_wready,
    s_axi_bresp,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rdata,
    s_axi_rresp,
    s_axi_rvalid,
    cfg_irq
  };

  // functional clocks, stopped for the scan shift
  logic clocks_stopped = 1'b0;

  // core_clk and cfg_clk, edge-aligned
  // Both are driven from one process so that they change in the same time step.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      wait (!clocks_stopped);
      #(CORE_HALF_PS);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_HALF_PS);
      core_clk = 1'b0;
    end
  end

  // lane clocks at assorted phases
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(real'((lane * 373) % 1000));
      forever begin
        wait (!clocks_stopped);
        #(LANE_HALF_PS);
        rx_clk[lane] = !rx_clk[lane];
      end
    end
  end

  initial begin
    tx_clk = 1'b0;
    #(TX_PHASE_PS);
    forever begin
      wait (!clocks_stopped);
      #(LANE_HALF_PS);
      tx_clk = !tx_clk;
    end
  end

  // count unknown bits
  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // print the unknown bits of every output group
  task automatic report_outputs(input string stage);
    $display("fourstate: %s: unknown bits of tx_valid %0d, s_axi_awready %0d, s_axi_wready %0d, s_axi_bresp %0d",
             stage, unknown_bits(256'(tx_valid), 16), unknown_bits(256'(s_axi_awready), 1),
             unknown_bits(256'(s_axi_wready), 1), unknown_bits(256'(s_axi_bresp), 2));
    $display("fourstate: %s: unknown bits of s_axi_bvalid %0d, s_axi_arready %0d, s_axi_rdata %0d, s_axi_rresp %0d",
             stage, unknown_bits(256'(s_axi_bvalid), 1), unknown_bits(256'(s_axi_arready), 1),
             unknown_bits(256'(s_axi_rdata), 32), unknown_bits(256'(s_axi_rresp), 2));
    $display("fourstate: %s: unknown bits of s_axi_rvalid %0d, cfg_irq %0d, tx_data %0d, scan_out %0d (not judged)",
             stage, unknown_bits(256'(s_axi_rvalid), 1), unknown_bits(256'(cfg_irq), 1),
             unknown_bits(256'(tx_data), 256), unknown_bits(256'(scan_out), 16));
  endtask

  // one scan_clk cycle, scan_in set in the low phase
  task automatic scan_cycle(input logic [15:0] value);
    scan_in = value;
    #(SCAN_HALF_PS);
    scan_clk = 1'b1;
    #(SCAN_HALF_PS);
    scan_clk = 1'b0;
  endtask

  // Test sequence
  string omit_reset;
  real reset_ns;
  int idle_cycles;
  int flush_cycles;
  int failures;
  int unknown_samples;
  int data_samples;
  realtime first_unknown;
  realtime release_time;

  // Flush every chain from the unknown power-up state
  // All flops start unknown. A bit of scan_out still unknown after
  // flush_cycles shifts of known data shows a chain longer than that or a
  // break in it. The flush starts with SCAN_CHECK_CYCLES alternating bits
  // and goes on with 0, so every scan_out bit must change at each shift
  // while that burst leaves the chains. The resets stay released and the
  // functional clocks stopped, as on a tester.
  task automatic scan_flush_check();
    int scan_unknown;
    int scan_stuck;
    logic [15:0] last_scan_out;
    clocks_stopped = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #(SCAN_HALF_PS);
    $display("fourstate: scan flush of %0d cycles from power-up, unknown bits of scan_out %0d", flush_cycles,
             unknown_bits(256'(scan_out), 16));
    for (int cycle = 0; cycle < flush_cycles; cycle++) begin
      scan_cycle(cycle < SCAN_CHECK_CYCLES ? {16{cycle[0]}} : 16'h0000);
      if (cycle % 256 == 255) begin
        $display("fourstate: flush cycle %0d, unknown bits of scan_out %0d", cycle + 1,
                 unknown_bits(256'(scan_out), 16));
      end
    end

    // watch the alternating bits leave
    scan_unknown = unknown_bits(256'(scan_out), 16);
    scan_stuck = 0;
    last_scan_out = scan_out;
    for (int cycle = 1; cycle < SCAN_CHECK_CYCLES; cycle++) begin
      scan_cycle(16'h0000);
      scan_unknown += unknown_bits(256'(scan_out), 16);
      for (int chain = 0; chain < 16; chain++) begin
        if (scan_out[chain] === last_scan_out[chain]) begin
          scan_stuck++;
        end
      end
      last_scan_out = scan_out;
    end
    $display("fourstate: after the flush, %0d scan_out samples: %0d unknown bits, %0d bits that did not change",
             SCAN_CHECK_CYCLES, scan_unknown, scan_stuck);
    if (scan_unknown != 0 || scan_stuck != 0) begin
      $display("fourstate: FAIL scan_out unknown or not shifting after a flush of %0d cycles", flush_cycles);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("omit_reset=%s", omit_reset)) begin
      omit_reset = "none";
    end
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 40.0;
    end
    if (!$value$plusargs("cycles=%d", idle_cycles)) begin
      idle_cycles = 400;
    end
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) begin
      flush_cycles = 0;
    end
    failures = 0;
    unknown_samples = 0;
    data_samples = 0;

    // hold test inputs and idle the interfaces
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_data = '0;
    rx_valid = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // run the scan flush alone, or the reset run
    if (flush_cycles > 0) begin
      scan_flush_check();
    end else begin
      // assert every reset
      // A reset named by +omit_reset is never asserted. Without cfg_rst_n every
      // AXI output stays unknown, so that run must fail. Leaving out one of the
      // others alone can still pass, because the remaining resets clear the
      // logic that drives the outputs.
      core_rst_n = (omit_reset == "core");
      cfg_rst_n = (omit_reset == "cfg");
      rx_rst_n = (omit_reset == "rx");
      tx_rst_n = (omit_reset == "tx");
      $display("fourstate: resets low for %0.1f ns (minimum %0.1f ns), reset left out: %s", reset_ns, MIN_RESET_NS,
               omit_reset);
      if (reset_ns < MIN_RESET_NS) begin
        $display("fourstate: FAIL reset held for less than the minimum length");
        failures++;
      end

      // show the unknown start, before the first clock edge
      #(400.0);
      report_outputs("before the first clock edge");

      // hold the resets, then check the outputs at the end of reset
      #(reset_ns * 1000.0 - 400.0);
      if (^control === 1'bx) begin
        $display("fourstate: FAIL control outputs unknown at the end of reset");
        failures++;
      end
      if (^tx_data === 1'bx) begin
        $display("fourstate: FAIL tx_data unknown at the end of reset");
        failures++;
      end
      report_outputs("end of reset");

      // release them away from any clock edge
      #(123.0);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      release_time = $realtime;
      $display("fourstate: resets released at %0.3f ns, running %0d idle core cycles", release_time / 1000.0,
               idle_cycles);

      // sample after the synchronizers have settled
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      for (int cycle = SETTLE_CYCLES; cycle < idle_cycles; cycle++) begin
        @(negedge core_clk);
        if (^control === 1'bx || ^tx_data === 1'bx) begin
          if (unknown_samples == 0) begin
            first_unknown = $realtime;
            report_outputs($sformatf("first unknown, core cycle %0d after release", cycle));
          end
          unknown_samples++;
        end
        data_samples++;
        if (cycle % 100 == 0) begin
          $display("fourstate: core cycle %0d after release, %0d of %0d samples with unknown outputs", cycle,
                   unknown_samples, data_samples);
        end
      end

      // final state
      report_outputs($sformatf("after %0d core cycles", idle_cycles));
      if (unknown_samples != 0) begin
        $display("fourstate: FAIL %0d of %0d samples had unknown control or tx_data bits, first at %0.3f ns",
                 unknown_samples, data_samples, first_unknown / 1000.0);
        failures++;
      end
    end

    if (failures == 0 && flush_cycles > 0) begin
      $display("fourstate: PASS scan_out known and shifting after a flush of %0d cycles from power-up", flush_cycles);
    end else if (failures == 0) begin
      $display("fourstate: PASS no control output or tx_data bit unknown at the end of reset or in %0d samples",
               data_samples);
    end else begin
      $display("fourstate: FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
