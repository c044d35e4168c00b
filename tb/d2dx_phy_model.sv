// PHY lane model with per-lane skew

module d2dx_phy_model (
  input  logic         tx_clk,
  input  logic [255:0] source_data,
  input  logic [15:0]  source_valid,
  output logic [15:0]  rx_clk,
  output logic [255:0] rx_data,
  output logic [15:0]  rx_valid
);

  import d2dx_bench_pkg::*;

  localparam int DEPTH = 64;
  localparam int PIN_DEPTH = 16384;

  int lane_beats [LANES];
  int lane_phase_ps [LANES];
  bit lane_hold [LANES];
  int epoch = 0;
  int cycle = 0;
  logic [16:0] word_history [LANES][DEPTH];
  int presented [LANES];
  realtime pin_time [LANES][PIN_DEPTH];
  beat_t beat_history [PIN_DEPTH];
  logic [15:0] valid_history [PIN_DEPTH];
  realtime cycle_time [PIN_DEPTH];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_beats[k] = 0;
      lane_phase_ps[k] = 250;
      lane_hold[k] = 0;
      presented[k] = -1;
    end
  end

  // Move a lane to a new skew, whole beats plus picoseconds
  function automatic void set_skew(int lane, int beats, int phase_ps);
    if (phase_ps == 500) begin
      phase_ps = 501;
    end
    lane_beats[lane] = beats;
    lane_phase_ps[lane] = phase_ps;
  endfunction

  function automatic void resync();
    epoch++;
  endfunction

  // Find the source index of a valid beat by its bits 127:64
  function automatic int find_beat(logic [63:0] bits);
    for (int index = cycle; index > cycle - PIN_DEPTH + 64 && index > 0; index--) begin
      if (valid_history[index % PIN_DEPTH] == '1 && beat_history[index % PIN_DEPTH][127:64] == bits) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Sample time at the pins of transmit word index on a lane
  function automatic realtime word_pin_time(int lane, int index);
    return pin_time[lane][index % PIN_DEPTH];
  endfunction

  // Record the source stream once a beat
  always @(negedge tx_clk) begin
    cycle++;
    for (int k = 0; k < LANES; k++) begin
      word_history[k][cycle % DEPTH] = {source_valid[k], source_data[16*k +: 16]};
    end
    beat_history[cycle % PIN_DEPTH] = source_data;
    valid_history[cycle % PIN_DEPTH] = source_valid;
    cycle_time[cycle % PIN_DEPTH] = $realtime;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0] lane_data = '0;
    logic lane_valid = 1'b0;

    // Run the lane clock at its phase after a tx_clk edge
    initial begin
      rx_clk[k] = 1'b0;
      forever begin
        int lane_epoch;
        @(posedge tx_clk);
        lane_epoch = epoch;
        wait_ps(lane_phase_ps[k]);
        while (lane_epoch == epoch) begin
          if (!lane_hold[k]) begin
            rx_clk[k] = 1'b1;
          end
          #500ps;
          rx_clk[k] = 1'b0;
          #500ps;
        end
      end
    end

    // Present the word that the skew selects, like a flop on the lane clock
    always @(posedge rx_clk[k]) begin
      int index;
      logic [16:0] word;
      index = (lane_phase_ps[k] < 500) ? cycle + 1 : cycle;
      index = index - 2 - lane_beats[k];
      if (presented[k] >= 0) begin
        pin_time[k][presented[k] % PIN_DEPTH] = $realtime;
      end
      if (index > 0) begin
        word = word_history[k][index % DEPTH];
        presented[k] = index;
      end else begin
        word = '0;
        presented[k] = -1;
      end
      lane_valid <= word[16];
      lane_data <= word[15:0];
    end

    assign rx_data[16*k +: 16] = lane_data;
    assign rx_valid[k] = lane_valid;
  end

endmodule
