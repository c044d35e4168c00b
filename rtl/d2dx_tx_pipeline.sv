// Transmit beat pipeline

module d2dx_tx_pipeline
  import d2dx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         issue_valid,
  input  logic         issue_train,
  input  logic         issue_flit,
  input  logic         issue_data,
  input  logic         issue_replay,
  input  logic         issue_shift,
  input  logic [$clog2(TRAIN_BEATS)-1:0] issue_beat,
  input  logic [5:0]   issue_slot,
  input  logic [1:0]   issue_status,
  input  logic [3:0]   issue_lane,
  input  logic         issue_corrupt,
  input  logic [15:0]  issue_mask,
  input  logic         issue_withhold,
  input  logic         issue_replay_first,
  input  logic [7:0]   header_seq,
  input  logic [1:0]   header_queue,
  input  logic [255:0] prbs_beat,
  output logic         header_built,
  output logic         header_withhold,
  input  logic [51:0]  header_fields,
  output logic         replay_written,
  output logic         write_request,
  output logic         read_request,
  output logic [8:0]   addr,
  output logic [255:0] wdata,
  input  logic [255:0] rdata,
  output logic [LANES-1:0] lane_write_enable,
  output logic [16:0]  lane_write_word [LANES],
  output logic [2:0]   in_flight
);

  localparam int BEAT_BITS = $clog2(TRAIN_BEATS);

  typedef struct packed {
    logic        valid;
    logic        train;
    logic        flit;
    logic        data;
    logic        replay;
    logic        shift;
    logic [BEAT_BITS-1:0] beat;
    logic [1:0]  status;
    logic [3:0]  lane;
    logic        corrupt;
    logic [15:0] mask;
    logic        withhold;
    logic        replay_first;
  } control_t;

  control_t     issued;
  control_t     stage_a;
  control_t     stage_b;
  control_t     stage_c;
  control_t     stage_d;
  logic [255:0] new_beat;
  logic [255:0] beat_b;
  logic [255:0] beat_c;
  logic [255:0] merged;
  logic [255:0] beat_d;
  logic [15:0]  train_word;
  logic [15:0]  crc_state;
  logic [15:0]  crc_in;
  logic [15:0]  crc_out;
  logic [255:0] sent;
  logic         stage_e_valid;
  logic         stage_e_replay_first;

  always_comb begin
    issued.valid = issue_valid;
    issued.train = issue_train;
    issued.flit = issue_flit;
    issued.data = issue_data;
    issued.replay = issue_replay;
    issued.shift = issue_shift;
    issued.beat = issue_beat;
    issued.status = issue_status;
    issued.lane = issue_lane;
    issued.corrupt = issue_corrupt;
    issued.mask = issue_mask;
    issued.withhold = issue_withhold;
    issued.replay_first = issue_replay_first;
  end

  // A: new DATA beat, clean, with its header and a zero CRC field
  always_comb begin
    new_beat = prbs_beat;
    if (issue_beat[2:0] == 3'd0) begin
      new_beat[63:0] = {52'd0, header_seq, header_queue, TYPE_DATA};
    end
    if (issue_beat[2:0] == 3'd7) begin
      new_beat[255:240] = '0;
    end
  end

  // A: replay buffer access, one per cycle through this address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      write_request <= issue_data;
      read_request <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    addr <= {issue_slot, issue_beat[2:0]};
    wdata <= new_beat;
  end

  // A to C: control, and the new beat alongside the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_b <= '0;
      stage_c <= '0;
    end else begin
      stage_a <= issued;
      stage_b <= stage_a;
      stage_c <= stage_b;
      if (flush) begin
        stage_a.valid <= 1'b0;
        stage_b.valid <= 1'b0;
        stage_c.valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_b <= wdata;
    beat_c <= beat_b;
  end

  // D: merge the sources and refresh the header
  always_comb begin
    if (stage_c.beat == '0) begin
      train_word = MARKER_WORD;
    end else if (stage_c.beat == BEAT_BITS'(1)) begin
      train_word = {STATUS_TAG, 6'd0, stage_c.status};
    end else begin
      train_word = '0;
    end
  end

  always_comb begin
    if (stage_c.train) begin
      merged = {LANES{train_word}};
    end else if (stage_c.replay) begin
      merged = rdata;
    end else if (stage_c.data) begin
      merged = beat_c;
    end else begin
      merged = '0;
    end
    if (stage_c.flit && stage_c.beat[2:0] == 3'd0) begin
      merged[63:12] = header_fields;
    end
  end

  assign header_built = stage_c.valid && stage_c.flit && stage_c.beat[2:0] == 3'd0;
  assign header_withhold = stage_c.withhold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_d <= '0;
    end else begin
      stage_d <= stage_c;
      if (flush) begin
        stage_d.valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_d <= merged;
  end

  // E: CRC over the flit, inserted in beat 7
  assign crc_in = (stage_d.beat[2:0] == 3'd0) ? 16'hFFFF : crc_state;

  d2dx_crc16_beat u_crc (
    .crc_in  (crc_in),
    .data    (beat_d),
    .crc_out (crc_out)
  );

  always_ff @(posedge clk) begin
    if (stage_d.flit) begin
      crc_state <= crc_out;
    end
  end

  always_comb begin
    sent = beat_d;
    if (stage_d.flit && stage_d.beat[2:0] == 3'd7) begin
      sent[255:240] = crc_out;
    end
  end

  // E: fault injection after the CRC, and stripe into lane words
  for (genvar k = 0; k < LANES; k++) begin : gen_stripe
    logic [15:0] fault;

    assign fault = (stage_d.corrupt && stage_d.lane == 4'(k)) ? stage_d.mask : '0;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        lane_write_enable[k] <= 1'b0;
      end else begin
        lane_write_enable[k] <= stage_d.valid && (!stage_d.shift || stage_d.lane == 4'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (stage_d.shift) begin
        lane_write_word[k] <= '0;
      end else begin
        lane_write_word[k] <= {1'b1, sent[16*k +: 16] ^ fault};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_e_valid <= 1'b0;
      stage_e_replay_first <= 1'b0;
    end else begin
      stage_e_valid <= stage_d.valid;
      stage_e_replay_first <= stage_d.replay_first;
    end
  end

  // first replayed beat written into the lanes at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_written <= 1'b0;
    end else begin
      replay_written <= stage_e_valid && stage_e_replay_first;
    end
  end

  // beats issued and not yet written into the lanes
  assign in_flight = 3'(stage_a.valid) + 3'(stage_b.valid) + 3'(stage_c.valid) + 3'(stage_d.valid) + 3'(stage_e_valid);

endmodule
