// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [64-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in,
  output reg  [64-1:0] rd_out
);

  reg [64-1:0] mem [0:255];

  // a write returns the old word, and an idle cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
