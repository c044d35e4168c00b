// Lockstep read of the transmit lanes

module d2dx_tx_read
  import d2dx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] not_empty,
  output logic             read_enable
);

  // read every lane or none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= &not_empty;
    end
  end

endmodule
