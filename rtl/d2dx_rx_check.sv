// Destripe, framing and CRC check

module d2dx_rx_check
  import d2dx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_down,
  input  logic         aligned,
  input  logic [3:0]   retrain_limit,
  input  logic [16:0]  lane_word [LANES],
  output logic [255:0] beat,
  output logic         beat_valid,
  output logic         beat_flit_start,
  output logic         flit_done,
  output logic         flit_crc_ok,
  output logic [63:0]  flit_header,
  output logic         train_status_valid,
  output logic         far_aligned,
  output logic         far_fresh,
  output logic         alignment_error,
  output logic         lost
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_TRAINING,
    FRAME_GAP,
    FRAME_FLIT
  } frame_state_t;

  // destripe register
  logic [15:0] lane_valid;
  logic [15:0] lane_marker;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      beat[16*k +: 16] <= lane_word[k][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_marker <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] <= lane_word[k][16];
        lane_marker[k] <= lane_word[k][16] && lane_word[k][15:0] == MARKER_WORD;
      end
    end
  end

  assign beat_valid = &lane_valid;

  // markers on every lane or on eight or more
  logic [4:0] marker_count;
  logic       marker_beat;
  logic       block_beat;

  always_comb begin
    marker_count = '0;
    for (int k = 0; k < LANES; k++) begin
      marker_count = marker_count + 5'(lane_marker[k]);
    end
  end

  assign marker_beat = marker_count >= 5'd8;
  assign block_beat = &lane_marker;

  // training status, the same word on every lane
  logic status_word;
  logic status_aligned;
  logic status_fresh;

  always_comb begin
    status_word = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (beat[16*k+2 +: 14] != {STATUS_TAG, 6'd0} || beat[16*k +: 2] != beat[1:0]) begin
        status_word = 1'b0;
      end
    end
    status_aligned = beat[0];
    status_fresh = beat[1];
  end

  // framing
  localparam int POSITION_BITS = $clog2(TRAIN_BEATS);

  frame_state_t             state;
  logic [POSITION_BITS-1:0] position;
  logic                     first_beat;
  logic                     last_beat;
  logic                     framing;
  logic                     in_frame;
  logic                     flit_beat;
  logic                     marker_loss;

  assign framing = aligned && !link_down;
  assign first_beat = state == FRAME_GAP || (state == FRAME_FLIT && position == '0);
  assign last_beat = state == FRAME_FLIT && position == POSITION_BITS'(BEATS_PER_FLIT - 1);
  assign in_frame = beat_valid && framing && (state == FRAME_GAP || state == FRAME_FLIT);
  assign flit_beat = in_frame && !marker_beat;
  assign marker_loss = in_frame && marker_beat && !(state == FRAME_GAP && block_beat);
  assign beat_flit_start = flit_beat && first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || !framing) begin
      state <= FRAME_IDLE;
      position <= '0;
    end else if (beat_valid) begin
      case (state)
        FRAME_TRAINING: begin
          if (block_beat) begin
            position <= POSITION_BITS'(1);
          end else if (position == POSITION_BITS'(TRAIN_BEATS - 1)) begin
            state <= FRAME_GAP;
            position <= '0;
          end else begin
            position <= position + POSITION_BITS'(1);
          end
        end
        FRAME_GAP: begin
          if (block_beat) begin
            state <= FRAME_TRAINING;
            position <= POSITION_BITS'(1);
          end else if (marker_beat) begin
            state <= FRAME_IDLE;
          end else begin
            state <= FRAME_FLIT;
            position <= POSITION_BITS'(1);
          end
        end
        FRAME_FLIT: begin
          if (marker_beat) begin
            state <= FRAME_IDLE;
          end else if (last_beat) begin
            position <= '0;
          end else begin
            position <= position + POSITION_BITS'(1);
          end
        end
        default: begin
          if (block_beat) begin
            state <= FRAME_TRAINING;
            position <= POSITION_BITS'(1);
          end
        end
      endcase
    end
  end

  // CRC over the flit
  // The step is linear, so the data and state terms are computed apart and
  // the start value is chosen after the XOR tree rather than before it.
  logic [255:0] crc_data;
  logic [15:0]  crc;
  logic [15:0]  crc_of_data;
  logic [15:0]  crc_of_state;
  logic [15:0]  crc_of_start;
  logic [15:0]  crc_next;
  logic         crc_match;

  assign crc_data = last_beat ? {16'h0000, beat[239:0]} : beat;

  d2dx_crc16_beat u_crc_data (
    .crc_in  (16'h0000),
    .data    (crc_data),
    .crc_out (crc_of_data)
  );

  d2dx_crc16_beat u_crc_state (
    .crc_in  (crc),
    .data    (256'd0),
    .crc_out (crc_of_state)
  );

  d2dx_crc16_beat u_crc_start (
    .crc_in  (16'hFFFF),
    .data    (256'd0),
    .crc_out (crc_of_start)
  );

  assign crc_next = crc_of_data ^ (first_beat ? crc_of_start : crc_of_state);
  assign crc_match = crc_next == beat[255:240];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      crc <= crc_next;
    end
  end

  // flit result, registered with the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_done <= 1'b0;
      flit_crc_ok <= 1'b0;
    end else begin
      flit_done <= flit_beat && last_beat;
      if (flit_beat && last_beat) begin
        flit_crc_ok <= crc_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first_beat) begin
      flit_header <= beat[63:0];
    end
  end

  // training status, beat 1 of a block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_status_valid <= 1'b0;
      far_aligned <= 1'b0;
      far_fresh <= 1'b0;
    end else begin
      train_status_valid <= 1'b0;
      if (beat_valid && framing && !block_beat && state == FRAME_TRAINING && position == POSITION_BITS'(1) && status_word) begin
        train_status_valid <= 1'b1;
        far_aligned <= status_aligned;
        far_fresh <= status_fresh;
      end
    end
  end

  // retrain triggers
  logic [3:0] fail_count;
  logic       fail_limit;
  logic       lane_disagree;

  assign lane_disagree = framing && (|lane_valid) && !beat_valid;
  assign fail_limit = flit_done && !flit_crc_ok && retrain_limit != 4'd0 && fail_count >= retrain_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !framing) begin
      fail_count <= '0;
    end else if (flit_beat && last_beat) begin
      if (crc_match) begin
        fail_count <= '0;
      end else if (fail_count != 4'hF) begin
        fail_count <= fail_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alignment_error <= 1'b0;
      lost <= 1'b0;
    end else begin
      alignment_error <= lane_disagree;
      lost <= lane_disagree || marker_loss || fail_limit;
    end
  end

endmodule
