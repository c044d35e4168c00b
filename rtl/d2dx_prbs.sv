// PRBS-31 payload generator

module d2dx_prbs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [30:0]  seed,
  input  logic         load,
  input  logic         advance,
  output logic [255:0] beat
);

  logic [30:0] state;
  logic [30:0] start_state;

  // replace a zero seed by all ones
  assign start_state = (seed == '0) ? '1 : seed;

  // next 256 bits, s[n] = s[n-28] ^ s[n-31], first bit in bit 255
  // Bit k of the state holds s[n-1-k], so the last 31 bits of a beat are the
  // next state. Each bit takes the widest of the equivalent recurrences
  // s[n] = s[n-28m] ^ s[n-31m] (m = 1, 2, 4, 8) that reaches known bits, which
  // keeps the XOR depth at a few gates instead of a chain of nine.
  function automatic logic [255:0] next_bits(logic [30:0] current);
    logic [286:0] bits;
    int span;
    bits = {current, 256'd0};
    for (int i = 255; i >= 0; i--) begin
      if (i + 248 <= 286) begin
        span = 8;
      end else if (i + 124 <= 286) begin
        span = 4;
      end else if (i + 62 <= 286) begin
        span = 2;
      end else begin
        span = 1;
      end
      bits[i] = bits[i+28*span] ^ bits[i+31*span];
    end
    return bits[255:0];
  endfunction

  assign beat = next_bits(state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= start_state;
    end else if (advance) begin
      state <= beat[30:0];
    end else if (load) begin
      state <= start_state;
    end
  end

endmodule
