// Core reset during flit reception

module d2dx_core_reset_tb;

  import d2dx_bench_pkg::*;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic [15:0] rx_clk;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  logic [255:0] rx_data;
  logic [15:0] rx_valid;
  logic [255:0] tx_data;
  logic [15:0] tx_valid;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic cfg_irq;

  // scan held off
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  real period_ns = 0.941176;
  int errors = 0;

  d2dx_port dut (.*);

  // Loop the port's own lanes back
  d2dx_phy_model phy (
    .tx_clk        (tx_clk),
    .source_data   (tx_data),
    .source_valid  (tx_valid),
    .rx_clk        (rx_clk),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid)
  );

  // core_clk, and cfg_clk at half its rate with coinciding rising edges
  //
  // Each edge is placed from its number, so that the period does not drift
  // by a rounded picosecond every cycle.
  initial begin
    longint period_fs;
    longint edge_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_fs = longint'(period_ns * 1.0e6 + 0.5);
    for (longint n = 1; ; n++) begin
      edge_ps = ((2 * n - 1) * period_fs / 2 + 500) / 1000;
      wait_ps(int'(edge_ps - longint'($realtime / 1ps)));
      core_clk = 1'b1;
      cfg_clk = n[0];
      edge_ps = (n * period_fs + 500) / 1000;
      wait_ps(int'(edge_ps - longint'($realtime / 1ps)));
      core_clk = 1'b0;
    end
  end

  initial begin
    #137ps;
    forever begin
      tx_clk = 1'b1;
      #500ps;
      tx_clk = 1'b0;
      #500ps;
    end
  end

  // Count core_clk edges from the first one that samples core_rst_n high
  int edge_count = 0;
  int release_edge = 0;
  bit in_reset = 1'b1;

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end
  end

  // Stop a run that hangs
  initial begin
    #60us;
    $display("watchdog: 60 us passed");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t %s", $realtime, text);
  endfunction

  // Drive one AXI4-Lite access after a cfg_clk edge and wait for its response
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    #100ps;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready) && cycles < 200);
    @(posedge cfg_clk);
    #100ps;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!(write ? s_axi_bvalid : s_axi_rvalid) && cycles < 200);
    data = s_axi_rdata;
    if (!(write ? s_axi_bvalid : s_axi_rvalid)) begin
      fail($sformatf("no response to the access of 0x%04h", address));
    end else if ((write ? s_axi_bresp : s_axi_rresp) != RESP_OKAY) begin
      fail($sformatf("access of 0x%04h answered %0d", address, write ? s_axi_bresp : s_axi_rresp));
    end
    @(posedge cfg_clk);
    #100ps;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic await_link_up(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      #20ns;
      read_register(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'(LINK_UP) && polls < 200);
    if (status[1:0] != 2'(LINK_UP)) begin
      fail($sformatf("%s: link not up (STATUS 0x%08h)", what, status));
    end
  endtask

  // Reset the core in a chosen cycle after a received flit's last beat
  //
  // Capture triggers on a beat 0 and keeps eight beats after it. The flit's
  // last beat, stamped s, enters the destripe register at core_clk edge s + 1
  // from release. In UP the loopback carries flits back to back, and 16 beats
  // at 1 ns are 17 core_clk cycles at the bench's periods, so the reset is
  // placed a whole number of flit pairs later to leave time for the accesses.
  task automatic reset_after_flit(input int offset);
    logic [31:0] capture_status;
    logic [31:0] last_word;
    logic [31:0] next_word;
    logic [31:0] data;
    int first;
    int target_edge;
    string what;
    what = $sformatf("core reset %0d cycles after a flit's last beat", offset);

    // capture one received flit
    write_register(REG_EVENT_STATUS, 32'hFFFF_FFFF);
    write_register(REG_CAPTURE_CONTROL, 32'h0);
    write_register(REG_CAPTURE_CONTROL, (32'd8 << 16) | (32'h01 << 8) | 32'h1);
    repeat (100) begin
      read_register(REG_CAPTURE_STATUS, capture_status);
      if (capture_status[2]) begin
        break;
      end
    end
    if (!capture_status[2]) begin
      fail($sformatf("%s: capture not done (CAPTURE_STATUS 0x%08h)", what, capture_status));
      return;
    end

    // check that the capture holds exactly one flit
    first = int'(capture_status[12:4]);
    read_register(CAPTURE_WINDOW + 16'(64 * ((first + 7) % 512) + 32), last_word);
    read_register(CAPTURE_WINDOW + 16'(64 * ((first + 8) % 512) + 32), next_word);
    if (last_word[24] || !next_word[24]) begin
      fail($sformatf("%s: capture is not one flit (tags 0x%02h, 0x%02h)", what, last_word[31:24], next_word[31:24]));
      return;
    end

    // pick the edge and pulse the reset for its minimum length
    target_edge = release_edge + int'(last_word[23:0]) + 1 + offset;
    while (target_edge < edge_count + 8) begin
      target_edge += 17;
    end
    wait (edge_count == target_edge);
    wait_ps(int'(period_ns * 500.0));
    $display("[%0d ns] %s: reset after edge %0d", longint'($realtime / 1ns), what, target_edge - release_edge);
    core_rst_n = 1'b0;
    #32ns;
    core_rst_n = 1'b1;

    // no flit can have failed its CRC across the reset
    repeat (8) @(posedge cfg_clk);
    read_register(REG_EVENT_STATUS, data);
    if (data[EVENT_CRC_ERROR]) begin
      fail($sformatf("%s: CRC_ERROR event (EVENT_STATUS 0x%08h)", what, data));
    end
    read_register(REG_CRC_ERROR_COUNT, data);
    if (data != 0) begin
      fail($sformatf("%s: CRC_ERROR_COUNT %0d", what, data));
    end
    await_link_up(what);
    read_register(REG_CRC_ERROR_COUNT, data);
    if (data != 0) begin
      fail($sformatf("%s: CRC_ERROR_COUNT %0d with the link up again", what, data));
    end
    $display("[%0d ns] %s: link up again", longint'($realtime / 1ns), what);
  endtask

  initial begin
    logic [31:0] data;

    // release the resets and bring the link up in loopback
    #40ns;
    cfg_rst_n = 1'b1;
    #3ns;
    core_rst_n = 1'b1;
    #3ns;
    rx_rst_n = 1'b1;
    #3ns;
    tx_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    read_register(REG_ID, data);
    $display("[%0d ns] ID 0x%08h", longint'($realtime / 1ns), data);
    write_register(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_TX_DATA_ENABLE | CONTROL_ALL_QUEUES);
    await_link_up("bring-up");
    $display("[%0d ns] link up", longint'($realtime / 1ns));

    // sweep the reset over nine cycles after a flit
    for (int offset = 0; offset < 9; offset++) begin
      reset_after_flit(offset);
    end

    // confirm that received flits are counted again
    #200ns;
    read_register(REG_RX_FLIT_COUNT, data);
    if (data == 0) begin
      fail("no flit received after the last reset");
    end
    $display("[%0d ns] %0d flits received since the last reset", longint'($realtime / 1ns), data);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
