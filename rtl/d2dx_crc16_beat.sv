// CRC-16 step over one beat

module d2dx_crc16_beat (
  input  logic [15:0]  crc_in,
  input  logic [255:0] data,
  output logic [15:0]  crc_out
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // shift the beat in from bit 255 down to bit 0
  always_comb begin
    logic [15:0] state;
    logic feedback;
    state = crc_in;
    for (int i = 255; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ POLY;
      end
    end
    crc_out = state;
  end

endmodule
