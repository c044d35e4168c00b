// Transmit beat sequencer

module d2dx_tx_sequencer
  import d2dx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  link_state,
  input  logic        abort,
  input  logic        tx_in_reset,
  input  logic        seq_reset,
  input  logic        train_aligned,
  input  logic        train_fresh,
  output logic        block_sent,
  output logic [1:0]  sending,
  input  logic        script_due,
  input  logic [63:0] script_entry,
  output logic        script_taken,
  output logic        flit_start,
  output logic        shift_refused,
  output logic [63:0] lane_shift,
  input  logic [5:0]  lane_free_above [LANES],
  input  logic [2:0]  in_flight,
  input  logic        replay_now,
  input  logic [5:0]  replay_slot,
  input  logic        replay_first,
  input  logic        data_ok,
  input  logic [5:0]  data_slot,
  output logic        resume,
  output logic        start_data,
  output logic        start_replay,
  output logic        data_flit_open,
  output logic        issue_valid,
  output logic        issue_train,
  output logic        issue_flit,
  output logic        issue_data,
  output logic        issue_replay,
  output logic        issue_shift,
  output logic [$clog2(TRAIN_BEATS)-1:0] issue_beat,
  output logic [5:0]  issue_slot,
  output logic [1:0]  issue_status,
  output logic [3:0]  issue_lane,
  output logic        issue_corrupt,
  output logic [15:0] issue_mask,
  output logic        issue_withhold,
  output logic        issue_replay_first
);

  localparam int BEAT_BITS = $clog2(TRAIN_BEATS);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TRAIN,
    PHASE_PAUSE,
    PHASE_FLIT,
    PHASE_SHIFT
  } phase_t;

  phase_t      phase;
  logic [BEAT_BITS-1:0] beat;
  logic        flit_data;
  logic        flit_replay;
  logic [5:0]  flit_slot;
  logic        flit_to_fifo;
  logic [1:0]  train_status;
  logic [3:0]  shift_left;
  logic [3:0]  shift_lane;
  logic        shift_done;
  logic [3:0]  shift_total [LANES];
  logic        corrupt_active;
  logic [3:0]  corrupt_lane;
  logic [2:0]  corrupt_beat;
  logic [15:0] corrupt_mask;
  logic [15:0] withhold_left;

  // script entry fields
  logic [2:0]  script_action;
  logic [3:0]  script_lane;
  logic [2:0]  script_beat;
  logic [15:0] script_mask;
  logic [3:0]  script_beats;
  logic [15:0] script_flits;

  assign script_action = script_entry[34:32];
  assign script_lane = script_entry[38:35];
  assign script_beat = script_entry[41:39];
  assign script_mask = script_entry[57:42];
  assign script_beats = script_entry[42:39];
  assign script_flits = script_entry[50:35];

  // room in every lane for one more beat behind those in flight
  // The lane counts arrive late from across the die, so the check is made for
  // every possible count in flight and the early count selects the result.
  logic [7:0] room_behind;
  logic       room;

  always_comb begin
    room_behind = '0;
    for (int count = 0; count < 6; count++) begin
      room_behind[count] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        room_behind[count] = room_behind[count] & lane_free_above[k][count];
      end
    end
  end

  assign room = room_behind[in_flight];

  // decisions at a boundary
  logic       at_boundary;
  logic       flit_mode;
  logic       block_start;
  logic       shift_wanted;
  logic [4:0] shift_sum;
  logic       shift_fits;
  logic       shift_begin;
  logic       shift_skip;
  logic       flit_begin;

  assign at_boundary = phase == PHASE_IDLE && !abort;
  assign flit_mode = at_boundary && link_state == LINK_UP;
  assign block_start = at_boundary && link_state == LINK_TRAIN && room;
  assign resume = flit_mode && sending != LINK_UP;

  assign shift_wanted = script_due && script_action == ACTION_SHIFT && !shift_done;
  assign shift_sum = {1'b0, shift_total[script_lane]} + {1'b0, script_beats};
  assign shift_fits = script_beats != '0 && shift_sum <= 5'(DESKEW_DEPTH);
  assign shift_begin = flit_mode && shift_wanted && shift_fits;
  assign shift_skip = flit_mode && shift_wanted && !shift_fits;
  assign flit_begin = flit_mode && !shift_wanted && room;

  // beats inside a block, flit or shift
  // A new DATA flit cut by link down is still completed into the replay
  // buffer, because its sequence number is already taken.
  logic train_beat;
  logic flit_drop;
  logic flit_keep_fifo;
  logic flit_continue;
  logic shift_beat;

  assign train_beat = block_start || (phase == PHASE_TRAIN && !abort && room);
  assign flit_drop = phase == PHASE_FLIT && (seq_reset || (abort && !flit_data));
  assign flit_keep_fifo = flit_to_fifo && !abort;
  assign flit_continue = phase == PHASE_FLIT && !flit_drop && (room || !flit_keep_fifo);
  assign shift_beat = phase == PHASE_SHIFT && !tx_in_reset && room;

  // script actions taken with a flit start
  logic new_corrupt;
  logic new_withhold;
  logic withheld;

  assign new_corrupt = script_due && script_action == ACTION_CORRUPT;
  assign new_withhold = script_due && script_action == ACTION_WITHHOLD;
  assign withheld = new_withhold ? script_flits != '0 : withhold_left != '0;

  // new DATA flit between its first and last beat
  assign data_flit_open = phase == PHASE_FLIT && flit_data;

  // beat issued to the pipeline
  assign start_replay = flit_begin && replay_now;
  assign start_data = flit_begin && !replay_now && data_ok;

  assign issue_train = train_beat;
  assign issue_flit = flit_begin || flit_continue;
  assign issue_shift = shift_beat;
  assign issue_replay = start_replay || (flit_continue && flit_replay);
  assign issue_data = start_data || (flit_continue && flit_data);
  assign issue_valid = train_beat || shift_beat || flit_begin || (flit_continue && flit_keep_fifo);
  assign issue_beat = beat;
  assign issue_status = block_start ? {train_fresh, train_aligned} : train_status;
  assign issue_withhold = flit_begin && withheld;
  assign issue_replay_first = start_replay && replay_first;

  always_comb begin
    if (start_replay) begin
      issue_slot = replay_slot;
    end else if (start_data) begin
      issue_slot = data_slot;
    end else begin
      issue_slot = flit_slot;
    end
  end

  always_comb begin
    if (shift_beat) begin
      issue_lane = shift_lane;
      issue_corrupt = 1'b0;
      issue_mask = corrupt_mask;
    end else if (flit_begin) begin
      issue_lane = script_lane;
      issue_corrupt = new_corrupt && script_beat == '0;
      issue_mask = script_mask;
    end else begin
      issue_lane = corrupt_lane;
      issue_corrupt = flit_continue && corrupt_active && corrupt_beat == beat[2:0];
      issue_mask = corrupt_mask;
    end
  end

  // phase and beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      beat <= '0;
      shift_left <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (block_start) begin
            phase <= PHASE_TRAIN;
            beat <= BEAT_BITS'(1);
          end else if (shift_begin) begin
            phase <= PHASE_SHIFT;
            shift_left <= script_beats;
          end else if (flit_begin) begin
            phase <= PHASE_FLIT;
            beat <= BEAT_BITS'(1);
          end
        end
        PHASE_TRAIN: begin
          if (abort) begin
            phase <= PHASE_IDLE;
            beat <= '0;
          end else if (train_beat && beat == BEAT_BITS'(TRAIN_BEATS - 1)) begin
            phase <= PHASE_PAUSE;
            beat <= '0;
          end else if (train_beat) begin
            beat <= beat + BEAT_BITS'(1);
          end
        end
        // Wait one cycle after each block, so that the link controller's answer
        // to block_sent is seen before the next block or the first flit starts.
        PHASE_PAUSE: begin
          phase <= PHASE_IDLE;
        end
        PHASE_FLIT: begin
          if (flit_drop || (flit_continue && beat == BEAT_BITS'(BEATS_PER_FLIT - 1))) begin
            phase <= PHASE_IDLE;
            beat <= '0;
          end else if (flit_continue) begin
            beat <= beat + BEAT_BITS'(1);
          end
        end
        PHASE_SHIFT: begin
          if (tx_in_reset || (shift_beat && shift_left == 4'd1)) begin
            phase <= PHASE_IDLE;
          end else if (shift_beat) begin
            shift_left <= shift_left - 4'd1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          beat <= '0;
        end
      endcase
    end
  end

  // flit in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_data <= 1'b0;
      flit_replay <= 1'b0;
      flit_slot <= '0;
      flit_to_fifo <= 1'b0;
    end else if (flit_begin) begin
      flit_data <= start_data;
      flit_replay <= start_replay;
      flit_slot <= issue_slot;
      flit_to_fifo <= 1'b1;
    end else if (phase == PHASE_FLIT) begin
      flit_to_fifo <= flit_keep_fifo;
    end
  end

  // corruption of one word of the flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrupt_active <= 1'b0;
      corrupt_lane <= '0;
      corrupt_beat <= '0;
      corrupt_mask <= '0;
    end else if (flit_begin) begin
      corrupt_active <= new_corrupt;
      corrupt_lane <= script_lane;
      corrupt_beat <= script_beat;
      corrupt_mask <= script_mask;
    end
  end

  // withheld acks, counted in flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withhold_left <= '0;
    end else if (flit_begin && new_withhold) begin
      withhold_left <= script_flits - 16'(withheld);
    end else if (flit_begin && withheld) begin
      withhold_left <= withhold_left - 16'd1;
    end
  end

  // training status, held for the whole block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_status <= '0;
    end else if (block_start) begin
      train_status <= {train_fresh, train_aligned};
    end
  end

  // lane shifts
  always_ff @(posedge clk) begin
    if (!rst_n || tx_in_reset) begin
      shift_done <= 1'b0;
      shift_lane <= '0;
    end else if (shift_begin || shift_skip) begin
      shift_done <= 1'b1;
      shift_lane <= script_lane;
    end else if (flit_begin) begin
      shift_done <= 1'b0;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_shift_total
    always_ff @(posedge clk) begin
      if (!rst_n || tx_in_reset) begin
        shift_total[k] <= '0;
      end else if (shift_begin && script_lane == 4'(k)) begin
        shift_total[k] <= shift_sum[3:0];
      end
    end

    assign lane_shift[4*k +: 4] = shift_total[k];
  end

  // what is being sent
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      sending <= LINK_DISABLED;
    end else if (block_start) begin
      sending <= LINK_TRAIN;
    end else if (resume) begin
      sending <= LINK_UP;
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
      flit_start <= 1'b0;
      script_taken <= 1'b0;
      shift_refused <= 1'b0;
    end else begin
      block_sent <= train_beat && beat == BEAT_BITS'(TRAIN_BEATS - 1);
      flit_start <= flit_begin;
      script_taken <= flit_begin && script_due;
      shift_refused <= shift_skip;
    end
  end

endmodule
