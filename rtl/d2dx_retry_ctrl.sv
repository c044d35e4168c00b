// Retry and credit controller

module d2dx_retry_ctrl
  import d2dx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  link_state,
  input  logic        link_down,
  input  logic        seq_reset,
  input  logic        tx_data_enable,
  input  logic [3:0]  queue_enable,
  input  logic [31:0] credit_pool,
  input  logic [15:0] replay_timeout,
  input  logic        rx_flit_done,
  input  logic        rx_flit_crc_ok,
  input  logic [63:0] rx_flit_header,
  input  logic [31:0] timestamp,
  input  logic        resume,
  input  logic        start_data,
  input  logic        start_replay,
  output logic        replay_now,
  output logic [5:0]  replay_slot,
  output logic        replay_first,
  output logic        data_ok,
  output logic [1:0]  data_queue,
  input  logic        header_built,
  input  logic        header_withhold,
  output logic [51:0] header_fields,
  input  logic        replay_written,
  output logic        nak_scheduled,
  output logic        nak_received,
  output logic        replay_start,
  output logic        crc_error_event,
  output logic        protocol_error_event,
  output logic        replay_timeout_event,
  output logic [7:0]  seq_next,
  output logic [7:0]  seq_oldest,
  output logic [7:0]  seq_expected,
  output logic [6:0]  unacked_flits,
  output logic        replay_active,
  output logic [31:0] credit_available,
  output logic [31:0] tx_data_count,
  output logic [31:0] rx_flit_count,
  output logic [31:0] rx_data_count,
  output logic [31:0] crc_error_count,
  output logic [31:0] nak_sent_count,
  output logic [31:0] nak_received_count,
  output logic [31:0] replay_count,
  output logic [31:0] nak_rx_time,
  output logic [31:0] replay_time
);

  // received header fields, for the ack and nak in the cycle of the CRC pass
  logic       rx_reserved_type;
  logic [1:0] rx_ack_type;
  logic [7:0] rx_ack_seq;

  assign rx_reserved_type = rx_flit_header[1];
  assign rx_ack_type = rx_flit_header[13:12];
  assign rx_ack_seq = rx_flit_header[21:14];

  // received flit, held one cycle for the receive sequence and credit updates
  // Acceptance, the returned totals and the far totals act one cycle after the
  // CRC pass to keep the sequence compare and the increment out of the header's
  // arrival cycle. The nak cannot wait, because it goes straight to the
  // flit-start decision.
  logic       held_done;
  logic       held_crc_ok;
  logic [1:0] held_type;
  logic [1:0] held_queue;
  logic [7:0] held_seq;
  logic [1:0] held_ack_type;
  logic [7:0] held_total [4];

  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      held_done <= 1'b0;
    end else begin
      held_done <= rx_flit_done;
    end
  end

  always_ff @(posedge clk) begin
    held_crc_ok <= rx_flit_crc_ok;
    held_type <= rx_flit_header[1:0];
    held_queue <= rx_flit_header[3:2];
    held_seq <= rx_flit_header[11:4];
    held_ack_type <= rx_flit_header[13:12];
  end

  for (genvar q = 0; q < 4; q++) begin : gen_held_total
    always_ff @(posedge clk) begin
      held_total[q] <= rx_flit_header[22+8*q +: 8];
    end
  end

  // transmit sequence state
  logic [7:0]  nseq;
  logic [7:0]  oseq;
  logic [6:0]  unacked;
  logic [7:0]  replay_from;
  logic [7:0]  replay_ptr;
  logic        replay_mark;
  logic [15:0] timer;
  logic [15:0] timer_limit;

  // receive sequence state
  logic [7:0] eseq;
  logic       gap;
  logic       nak_pending;
  logic       accepted_any;
  logic [7:0] returned [4];

  // credit state
  logic [7:0] far_total [4];
  logic [7:0] consumed [4];
  logic [7:0] available [4];
  logic [1:0] last_queue;
  logic [1:0] next_queue;

  // classify the received flit
  logic       rx_pass;
  logic       rx_good;
  logic       rx_fail;
  logic       rx_protocol_error;
  logic       rx_data;
  logic [7:0] rx_ahead;
  logic       rx_accept;
  logic       rx_gap;

  assign rx_pass = rx_flit_done && rx_flit_crc_ok;
  assign rx_good = rx_pass && !rx_reserved_type && rx_ack_type != 2'd3;

  assign rx_fail = held_done && !held_crc_ok;
  assign rx_protocol_error = held_done && held_crc_ok && (held_type[1] || held_ack_type == 2'd3);
  assign rx_data = held_done && held_crc_ok && !rx_protocol_error && held_type == TYPE_DATA;
  assign rx_ahead = held_seq - eseq;
  assign rx_accept = rx_data && held_seq == eseq;
  assign rx_gap = rx_fail || (rx_data && rx_ahead != '0 && !rx_ahead[7]);

  // acks and naks from the far side
  logic       ack_in;
  logic       nak_in;
  logic [7:0] ack_offset;
  logic       ack_moves;
  logic       nak_moves;
  logic       nak_in_window;
  logic [7:0] nak_past_start;
  logic       nak_later;
  logic       nak_replay;
  logic       oseq_advance;
  logic [7:0] oseq_next;

  assign ack_in = rx_good && rx_ack_type == ACK_ACK;
  assign nak_in = rx_good && rx_ack_type == ACK_NAK;
  assign ack_offset = rx_ack_seq - oseq;
  assign ack_moves = ack_in && ack_offset < 8'(unacked);
  assign nak_moves = nak_in && ack_offset != '0 && ack_offset <= 8'(unacked);
  assign nak_in_window = nak_in && ack_offset < 8'(unacked);
  assign nak_past_start = rx_ack_seq - replay_from;
  assign nak_later = !replay_active || (nak_past_start != '0 && !nak_past_start[7]);
  assign nak_replay = nak_in_window && nak_later;
  assign oseq_advance = ack_moves || nak_moves;

  always_comb begin
    if (ack_moves) begin
      oseq_next = rx_ack_seq + 8'd1;
    end else if (nak_moves) begin
      oseq_next = rx_ack_seq;
    end else begin
      oseq_next = oseq;
    end
  end

  // replay start on a nak, on resuming flits and on the timer
  logic resume_replay;
  logic timeout;
  logic replay_trigger;

  assign resume_replay = resume && unacked != '0;
  assign timeout = link_state == LINK_UP && unacked != '0 && timer == timer_limit;
  assign replay_trigger = nak_replay || resume_replay || timeout;

  // slot of the replayed flit for the builder
  always_comb begin
    if (nak_replay) begin
      replay_slot = rx_ack_seq[5:0];
    end else if (resume_replay) begin
      replay_slot = oseq[5:0];
    end else begin
      replay_slot = replay_ptr[5:0];
    end
  end

  assign replay_now = nak_replay || resume_replay || replay_active;
  assign replay_first = nak_replay || resume_replay || replay_mark;

  // replay pointer, using increments taken before the source select
  logic [7:0] nak_seq_plus;
  logic [7:0] oseq_plus;
  logic [7:0] ptr_plus;

  assign nak_seq_plus = rx_ack_seq + 8'd1;
  assign oseq_plus = oseq + 8'd1;
  assign ptr_plus = replay_ptr + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      replay_active <= 1'b0;
      replay_from <= '0;
      replay_ptr <= '0;
      replay_mark <= 1'b0;
    end else begin
      if (nak_replay) begin
        replay_from <= rx_ack_seq;
        replay_ptr <= start_replay ? nak_seq_plus : rx_ack_seq;
        replay_active <= !start_replay || nak_seq_plus != nseq;
      end else if (resume_replay) begin
        replay_from <= oseq;
        replay_ptr <= start_replay ? oseq_plus : oseq;
        replay_active <= !start_replay || oseq_plus != nseq;
      end else if (timeout) begin
        replay_from <= oseq;
        replay_ptr <= oseq;
        replay_active <= 1'b1;
      end else if (start_replay) begin
        replay_ptr <= ptr_plus;
        replay_active <= ptr_plus != nseq;
      end
      if (timeout && !nak_replay && !resume_replay) begin
        replay_mark <= 1'b1;
      end else if (start_replay) begin
        replay_mark <= 1'b0;
      end else if (replay_trigger) begin
        replay_mark <= 1'b1;
      end
    end
  end

  // sequence numbers and window
  // Every count is formed ahead from registers and the received header, and the
  // late start_data only selects among them.
  logic [7:0] nseq_plus;
  logic [6:0] left_after_ack;
  logic [6:0] left_after_nak;
  logic [6:0] left_after_nak_plus;
  logic [6:0] unacked_kept;
  logic [6:0] unacked_grown;

  assign nseq_plus = nseq + 8'd1;
  assign left_after_ack = 7'(nseq + ~rx_ack_seq);
  assign left_after_nak = 7'(nseq - rx_ack_seq);
  assign left_after_nak_plus = 7'(nseq_plus - rx_ack_seq);

  always_comb begin
    if (ack_moves) begin
      unacked_kept = left_after_ack;
      unacked_grown = left_after_nak;
    end else if (nak_moves) begin
      unacked_kept = left_after_nak;
      unacked_grown = left_after_nak_plus;
    end else begin
      unacked_kept = unacked;
      unacked_grown = unacked + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      nseq <= '0;
      oseq <= '0;
      unacked <= '0;
    end else begin
      nseq <= start_data ? nseq_plus : nseq;
      oseq <= oseq_next;
      unacked <= start_data ? unacked_grown : unacked_kept;
    end
  end

  // replay timer, counting while flits are unacknowledged and the link is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_limit <= 16'd64;
    end else if (replay_timeout < 16'd64) begin
      timer_limit <= 16'd64;
    end else begin
      timer_limit <= replay_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      timer <= '0;
    end else if (link_state != LINK_UP || unacked == '0 || oseq_advance || replay_trigger) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // receiver: expected sequence number, gap flag and pending nak
  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      eseq <= '0;
      gap <= 1'b0;
      nak_pending <= 1'b0;
      accepted_any <= 1'b0;
    end else begin
      if (rx_accept) begin
        eseq <= eseq + 8'd1;
        accepted_any <= 1'b1;
      end

      // An accept heals the gap, so a nak not yet sent is dropped with it.
      if (link_down || rx_accept) begin
        gap <= 1'b0;
        nak_pending <= 1'b0;
      end else if (rx_gap && !gap) begin
        gap <= 1'b1;
        nak_pending <= 1'b1;
      end else if (header_built) begin
        nak_pending <= 1'b0;
      end
    end
  end

  // DATA flit start, held one cycle for the consumed credits
  // start_data settles late in the cycle, behind the lane room check. The
  // next credit decision is a whole flit away, so the count can follow a
  // cycle later.
  logic       data_started;
  logic [1:0] started_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_started <= 1'b0;
    end else begin
      data_started <= start_data && !seq_reset;
    end
  end

  always_ff @(posedge clk) begin
    started_queue <= data_queue;
  end

  // returned credits, far totals and consumed credits per queue
  for (genvar q = 0; q < 4; q++) begin : gen_queue
    logic [7:0] pool;

    assign pool = credit_pool[8*q+7] ? 8'd128 : credit_pool[8*q +: 8];

    always_ff @(posedge clk) begin
      if (!rst_n || seq_reset) begin
        returned[q] <= '0;
        far_total[q] <= '0;
        consumed[q] <= '0;
      end else begin
        if (rx_accept && held_queue == 2'(q)) begin
          returned[q] <= returned[q] + 8'd1;
        end
        if (held_done && held_crc_ok && !rx_protocol_error) begin
          far_total[q] <= held_total[q];
        end
        if (data_started && started_queue == 2'(q)) begin
          consumed[q] <= consumed[q] + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        available[q] <= '0;
      end else begin
        available[q] <= pool + far_total[q] - consumed[q];
      end
    end

    assign credit_available[8*q +: 8] = available[q];
  end

  // round robin over the enabled queues that hold a credit
  logic       queue_ready;

  always_comb begin
    next_queue = last_queue;
    queue_ready = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (queue_enable[2'(last_queue + 2'(step))] && available[2'(last_queue + 2'(step))] != '0) begin
        next_queue = 2'(last_queue + 2'(step));
        queue_ready = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      last_queue <= 2'd3;
    end else if (start_data) begin
      last_queue <= data_queue;
    end
  end

  // new DATA flit allowed at the next boundary
  always_ff @(posedge clk) begin
    if (!rst_n || seq_reset) begin
      data_ok <= 1'b0;
      data_queue <= 2'd0;
    end else begin
      data_ok <= tx_data_enable && queue_ready && unacked < 7'd64;
      data_queue <= next_queue;
    end
  end

  // ack, nak and credit fields of the next header
  logic [1:0] ack_type;
  logic [7:0] ack_seq;

  always_comb begin
    if (nak_pending) begin
      ack_type = ACK_NAK;
      ack_seq = eseq;
    end else if (accepted_any && !header_withhold) begin
      ack_type = ACK_ACK;
      ack_seq = eseq - 8'd1;
    end else begin
      ack_type = ACK_NONE;
      ack_seq = '0;
    end
  end

  assign header_fields = {10'd0, returned[3], returned[2], returned[1], returned[0], ack_seq, ack_type};

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_scheduled <= 1'b0;
      nak_received <= 1'b0;
      replay_start <= 1'b0;
      crc_error_event <= 1'b0;
      protocol_error_event <= 1'b0;
      replay_timeout_event <= 1'b0;
    end else begin
      nak_scheduled <= !seq_reset && !link_down && !rx_accept && rx_gap && !gap;
      nak_received <= nak_in;
      replay_start <= replay_trigger && !seq_reset;
      crc_error_event <= rx_fail;
      protocol_error_event <= rx_protocol_error;
      replay_timeout_event <= timeout && !seq_reset;
    end
  end

  // counters, from registered pulses
  logic rx_passed;
  logic rx_accepted;
  logic nak_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_passed <= 1'b0;
      rx_accepted <= 1'b0;
      nak_sent <= 1'b0;
    end else begin
      rx_passed <= held_done && held_crc_ok;
      rx_accepted <= rx_accept && !seq_reset;
      nak_sent <= header_built && nak_pending && !seq_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data_count <= '0;
      rx_flit_count <= '0;
      rx_data_count <= '0;
      crc_error_count <= '0;
      nak_sent_count <= '0;
      nak_received_count <= '0;
      replay_count <= '0;
    end else begin
      if (data_started) begin
        tx_data_count <= tx_data_count + 32'd1;
      end
      if (rx_passed) begin
        rx_flit_count <= rx_flit_count + 32'd1;
      end
      if (rx_accepted) begin
        rx_data_count <= rx_data_count + 32'd1;
      end
      if (crc_error_event) begin
        crc_error_count <= crc_error_count + 32'd1;
      end
      if (nak_sent) begin
        nak_sent_count <= nak_sent_count + 32'd1;
      end
      if (nak_received) begin
        nak_received_count <= nak_received_count + 32'd1;
      end
      if (replay_start) begin
        replay_count <= replay_count + 32'd1;
      end
    end
  end

  // time stamps of the last nak received and of the last replay's first FIFO write
  // The stamp read in the cycle after edge k is that of edge k. The nak is seen
  // in the cycle after the edge that registered it, and replay_written rises in
  // the cycle after the write edge, so both take the stamp as read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_rx_time <= '0;
      replay_time <= '0;
    end else begin
      if (nak_in) begin
        nak_rx_time <= timestamp;
      end
      if (replay_written) begin
        replay_time <= timestamp;
      end
    end
  end

  // status
  assign seq_next = nseq;
  assign seq_oldest = oseq;
  assign seq_expected = eseq;
  assign unacked_flits = unacked;

endmodule
