// Scan shift testbench

`timescale 1ns/1ps

module d2dx_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_NS = 10;

  // tester pins
  logic              scan_clk;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional clocks stay low while the muxes select scan_clk
  logic         core_clk;
  logic         cfg_clk;
  logic [15:0]  rx_clk;
  logic         tx_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         rx_rst_n;
  logic         tx_rst_n;

  // functional inputs
  logic [255:0] rx_data;
  logic [15:0]  rx_valid;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_rready;

  // functional outputs, not checked
  wire [255:0]  tx_data;
  wire [15:0]   tx_valid;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          s_axi_rvalid;
  wire          cfg_irq;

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

  // chain description from the chain file
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          longest;
  int          pattern_bits;
  int unsigned seed;

  // per chain results of one pass
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_cycle [CHAINS];
  bit          first_expected [CHAINS];

  logic [CHAINS-1:0] stream [];
  int                failed_chains;
  int unsigned       random_state;

  function automatic logic [CHAINS-1:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[CHAINS+7:8];
  endfunction

  task automatic read_plusargs();
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "missing +chain_length_%0d", chain);
      end
      name = $sformatf("chain_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "missing +chain_invert_%0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no flop", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = longest + 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  endtask

  // One pass shifts the pattern plus the longest chain, so that every
  // chain's whole pattern reaches its scan_out.
  task automatic shift_pass(input int pass, input logic reset_level);
    int cycles;
    logic expected;
    cycles = pattern_bits + longest;
    random_state = seed * 32'd2654435761 + pass + 1;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream[cycle] = next_random();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
    end

    core_rst_n = reset_level;
    cfg_rst_n = reset_level;
    rx_rst_n = reset_level;
    tx_rst_n = reset_level;
    $display("[%t] pass %0d: resets held at %0d, shifting %0d cycles", $time, pass, reset_level, cycles);

    // Drive scan_in early in the low phase and sample scan_out late in it, so
    // that a lockup latch at either end of a chain has passed its data.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 10);
      scan_in = stream[cycle];
      #(PERIOD_NS * 3 / 10);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[cycle - length[chain]][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD_NS / 10);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("[%t] pass %0d: cycle %0d of %0d", $time, pass, cycle + 1, cycles);
      end
    end

    // report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("RESULT pass %0d chain %0d length %0d invert %0d compared %0d mismatches 0",
                 pass, chain, length[chain], invert[chain], compared[chain]);
      end
      else begin
        failed_chains++;
        $display("RESULT pass %0d chain %0d length %0d invert %0d compared %0d mismatches %0d first %0d expected %0d",
                 pass, chain, length[chain], invert[chain], compared[chain], mismatches[chain],
                 first_cycle[chain], first_expected[chain]);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    rx_clk = '0;
    tx_clk = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_data = '0;
    rx_valid = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    failed_chains = 0;

    read_plusargs();
    $display("[%t] shift: %0d chains, longest %0d, pattern %0d bits, scan_clk %0d ns, seed %0d",
             $time, CHAINS, longest, pattern_bits, PERIOD_NS, seed);

    // let the clock gate latches see scan_en before the first edge
    #(PERIOD_NS);

    // The reset synchronizers are bypassed in shift mode, so the chains must
    // shift alike with the resets released and with them asserted.
    shift_pass(1, 1'b1);
    shift_pass(2, 1'b0);

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d chain results with mismatches", failed_chains);
    end
    $finish;
  end

endmodule
