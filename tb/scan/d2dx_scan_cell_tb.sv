// Scan cell model testbench

`timescale 1ns/1ps

module d2dx_scan_cell_tb;

  int errors;

  task automatic check(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("ERROR %s: got %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  // scan flop alone
  logic flop_clk;
  logic flop_d;
  logic flop_si;
  logic flop_se;
  wire  flop_qn;

  `SCAN_FLOP u_flop (
    .CLK (flop_clk),
    .D   (flop_d),
    .SI  (flop_si),
    .SE  (flop_se),
    .QN  (flop_qn)
  );

  // lockup latch alone
  logic latch_clk;
  logic latch_d;
  wire  latch_q;

  `LOCKUP_LATCH u_latch (
    .CLK (latch_clk),
    .D   (latch_d),
    .Q   (latch_q)
  );

  // clock gate alone
  logic gate_clk;
  logic gate_ena;
  logic gate_se;
  wire  gate_gclk;

  `CLOCK_GATE u_gate (
    .CLK  (gate_clk),
    .ENA  (gate_ena),
    .SE   (gate_se),
    .GCLK (gate_gclk)
  );

  // Two-domain chain as the stitcher builds it: a flop on one clock branch,
  // a lockup latch on the same branch, a flop on a deeper branch, and a flop
  // behind a clock gate that only its test enable opens.
  logic chain_clk;
  logic chain_in;
  logic chain_se;
  wire  branch_a;
  wire  branch_b_n;
  wire  branch_b;
  wire  branch_c;
  wire  first_qn;
  wire  lockup_q;
  wire  second_qn;
  wire  third_qn;
  logic tie_low;

  assign branch_a = chain_clk;
  assign branch_b_n = ~chain_clk;
  assign branch_b = ~branch_b_n;

  `SCAN_FLOP u_first (
    .CLK (branch_a),
    .D   (tie_low),
    .SI  (chain_in),
    .SE  (chain_se),
    .QN  (first_qn)
  );

  `LOCKUP_LATCH u_lockup (
    .CLK (branch_a),
    .D   (first_qn),
    .Q   (lockup_q)
  );

  `SCAN_FLOP u_second (
    .CLK (branch_b),
    .D   (tie_low),
    .SI  (lockup_q),
    .SE  (chain_se),
    .QN  (second_qn)
  );

  `CLOCK_GATE u_chain_gate (
    .CLK  (branch_b),
    .ENA  (tie_low),
    .SE   (chain_se),
    .GCLK (branch_c)
  );

  `SCAN_FLOP u_third (
    .CLK (branch_c),
    .D   (tie_low),
    .SI  (second_qn),
    .SE  (chain_se),
    .QN  (third_qn)
  );

  logic [63:0] pattern;
  logic        flop_expected;
  logic        latch_held;
  int          gclk_rises;

  always @(posedge gate_gclk) begin
    gclk_rises++;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    gclk_rises = 0;
    flop_clk = 1'b0;
    flop_d = 1'b0;
    flop_si = 1'b0;
    flop_se = 1'b0;
    latch_clk = 1'b1;
    latch_d = 1'b0;
    gate_clk = 1'b0;
    gate_ena = 1'b0;
    gate_se = 1'b0;
    chain_clk = 1'b0;
    chain_in = 1'b0;
    chain_se = 1'b1;
    tie_low = 1'b0;
    #10;

    // flop: QN takes the inverse of SI when SE is high, else of D
    $display("[%t] scan flop", $time);
    for (int code = 0; code < 8; code++) begin
      flop_d = code[0];
      flop_si = code[1];
      flop_se = code[2];
      flop_expected = flop_se ? ~flop_si : ~flop_d;
      #5 flop_clk = 1'b1;
      #5 flop_clk = 1'b0;
      check($sformatf("flop QN after edge with SE=%b SI=%b D=%b", flop_se, flop_si, flop_d), flop_qn, flop_expected);
      flop_d = ~flop_d;
      flop_si = ~flop_si;
      #5;
      check("flop QN holds between edges", flop_qn, flop_expected);
    end

    // latch: transparent while CLK is low, holding while it is high
    $display("[%t] lockup latch", $time);
    latch_clk = 1'b0;
    latch_d = 1'b1;
    #5 check("latch passes D=1 with CLK low", latch_q, 1'b1);
    latch_d = 1'b0;
    #5 check("latch passes D=0 with CLK low", latch_q, 1'b0);
    latch_clk = 1'b1;
    latch_held = latch_q;
    #5 latch_d = 1'b1;
    #5 check("latch holds with CLK high", latch_q, latch_held);
    latch_clk = 1'b0;
    #5 check("latch opens when CLK falls", latch_q, 1'b1);

    // clock gate: no edge with both enables low, edges with either high
    $display("[%t] clock gate", $time);
    for (int code = 0; code < 4; code++) begin
      gate_ena = code[0];
      gate_se = code[1];
      gclk_rises = 0;
      repeat (3) begin
        #5 gate_clk = 1'b1;
        #5 gate_clk = 1'b0;
      end
      check($sformatf("gate passes edges with ENA=%b SE=%b", gate_ena, gate_se), gclk_rises == 3, gate_ena | gate_se);
      check($sformatf("gate blocks edges with ENA=%b SE=%b", gate_ena, gate_se), gclk_rises == 0, !(gate_ena | gate_se));
    end

    // an enable that rises while CLK is high waits for the next low phase
    gate_ena = 1'b0;
    gate_se = 1'b0;
    #5 gate_clk = 1'b1;
    #2 gate_ena = 1'b1;
    #1 check("gate output stays low inside a high phase", gate_gclk, 1'b0);
    #2 gate_clk = 1'b0;
    gate_ena = 1'b0;

    // chain: three inverting stages and no extra cycle for the lockup latch
    $display("[%t] two-domain chain with a lockup latch and a gated flop", $time);
    pattern = 64'hC3A5_0F96_5A3C_E187;
    for (int cycle = 0; cycle < 64; cycle++) begin
      #1 chain_in = pattern[cycle];
      #3;
      if (cycle >= 3) begin
        check($sformatf("chain output at cycle %0d", cycle), third_qn, ~pattern[cycle - 3]);
      end
      #1 chain_clk = 1'b1;
      #5 chain_clk = 1'b0;
    end

    if (errors == 0) begin
      $display("CELL TEST PASS");
    end
    else begin
      $display("CELL TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
