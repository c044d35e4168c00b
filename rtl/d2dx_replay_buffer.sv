// Replay buffer

module d2dx_replay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_request,
  input  logic         read_request,
  input  logic [8:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         bank0_enable;
  logic         bank1_enable;
  logic [127:0] bank0_lo;
  logic [127:0] bank0_hi;
  logic [127:0] bank1_lo;
  logic [127:0] bank1_hi;
  logic         read_pending;
  logic         read_bank;

  // bank select from the top address bit
  assign bank0_enable = (write_request || read_request) && !addr[8];
  assign bank1_enable = (write_request || read_request) && addr[8];

  d2dx_sram_256x128 u_ram_b0_lo (
    .clk    (clk),
    .enable (bank0_enable),
    .write  (write_request),
    .addr   (addr[7:0]),
    .wdata  (wdata[127:0]),
    .rdata  (bank0_lo)
  );

  d2dx_sram_256x128 u_ram_b0_hi (
    .clk    (clk),
    .enable (bank0_enable),
    .write  (write_request),
    .addr   (addr[7:0]),
    .wdata  (wdata[255:128]),
    .rdata  (bank0_hi)
  );

  d2dx_sram_256x128 u_ram_b1_lo (
    .clk    (clk),
    .enable (bank1_enable),
    .write  (write_request),
    .addr   (addr[7:0]),
    .wdata  (wdata[127:0]),
    .rdata  (bank1_lo)
  );

  d2dx_sram_256x128 u_ram_b1_hi (
    .clk    (clk),
    .enable (bank1_enable),
    .write  (write_request),
    .addr   (addr[7:0]),
    .wdata  (wdata[255:128]),
    .rdata  (bank1_hi)
  );

  // track the read in the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= addr[8];
  end

  // register the read word next to the macros
  // The macro output is undefined after a cycle without a read, so it is taken
  // only in the cycle after one.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= read_bank ? {bank1_hi, bank1_lo} : {bank0_hi, bank0_lo};
    end
  end

  // one access per cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_access_per_cycle: assert (!(write_request && read_request));
    end
  end

endmodule
