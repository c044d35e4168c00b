// CRC-16 step over one beat

module d2dx_crc16_beat (
  input  logic [15:0]  crc_in,
  input  logic [255:0] data,
  output logic [15:0]  crc_out
);

  localparam logic [15:0] POLY = 16'h8BB7;
  localparam int TERMS = 16 + 256;

  // Each output bit is the parity of a fixed set of inputs. The sets are
  // found at elaboration by running the serial register on masks, so that
  // synthesis sees one balanced parity tree per bit and no chain of
  // 256 conditional steps.
  typedef logic [16*TERMS-1:0] mask_table_t;

  function automatic mask_table_t parity_sets();
    mask_table_t state;
    logic [TERMS-1:0] feedback;
    state = '0;
    for (int k = 0; k < 16; k++) begin
      state[k*TERMS + k] = 1'b1;
    end
    for (int i = 255; i >= 0; i--) begin
      feedback = state[15*TERMS +: TERMS];
      feedback[16 + i] = !feedback[16 + i];
      for (int k = 15; k > 0; k--) begin
        state[k*TERMS +: TERMS] = state[(k-1)*TERMS +: TERMS];
      end
      state[0 +: TERMS] = '0;
      for (int k = 0; k < 16; k++) begin
        if (POLY[k]) begin
          state[k*TERMS +: TERMS] = state[k*TERMS +: TERMS] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam mask_table_t PARITY_SETS = parity_sets();

  logic [TERMS-1:0] terms;

  assign terms = {data, crc_in};

  for (genvar j = 0; j < 16; j++) begin : gen_bit
    assign crc_out[j] = ^(terms & PARITY_SETS[j*TERMS +: TERMS]);
  end

endmodule
