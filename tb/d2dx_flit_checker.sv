// Flit stream checker of both link directions

module d2dx_flit_checker (
  input  logic         tx_clk,
  input  logic [255:0] tx_data,
  input  logic [15:0]  tx_valid,
  input  logic [255:0] rx_source_data,
  input  logic [15:0]  rx_source_valid
);

  import d2dx_bench_pkg::*;

  typedef struct {
    int lane;
    int beat;
    logic [15:0] mask;
    int unsigned flit;
  } corruption_t;

  d2dx_link_decoder tx_monitor;
  d2dx_link_decoder far_monitor;
  d2dx_link_decoder rx_monitor;
  d2dx_ref_receiver far_receiver;
  d2dx_ref_receiver dut_receiver;
  d2dx_prbs prbs;
  d2dx_prbs prbs_kept;

  // settings from the test
  bit enable = 0;
  bit trace = 0;
  bit strict_naks = 0;
  bit allow_ack_none = 0;
  logic [30:0] seed = 31'h7FFF_FFFF;
  logic [7:0] pool [4];
  logic [3:0] queue_mask = 4'hF;
  int replay_window = 400;

  // transmit expectations
  logic [7:0] nseq = 0;
  logic [7:0] oseq = 0;
  flit_t sent [256];
  logic [1:0] sent_queue [256];
  bit in_replay = 0;
  logic [7:0] replay_next = 0;
  logic [7:0] consumed [4];
  logic [7:0] far_total [4];
  logic [7:0] nak_candidates [$];
  logic [7:0] oseq_values [$];
  int unsigned oseq_cycles [$];
  bit receiver_fields_hold = 0;
  bit after_training = 0;
  bit tx_reset_pending = 0;
  bit rx_reset_pending = 0;
  bit prbs_reload_pending = 0;
  bit unsent_allowed = 0;
  int unsigned unsent_flits = 0;
  corruption_t corruptions [$];
  corruption_t fired [$];
  flit_t early_accepts [$];
  int unsigned flit_count = 0;
  int aligned_blocks_sent = -1;
  bit block_before_flit = 0;

  // results
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned new_flits = 0;
  int unsigned nops = 0;
  int unsigned replays = 0;
  int unsigned replayed_flits = 0;
  int unsigned dut_naks = 0;
  int unsigned dut_acks = 0;
  int unsigned scripted_crc_errors = 0;
  int unsigned block_errors = 0;
  int unsigned replay_cycles [$];
  int unsigned last_replay_cycle = 0;
  int unsigned last_nak_cycle = 0;

  // throughput window
  bit measuring = 0;
  int unsigned window_flits = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  int unsigned rx_window_flits = 0;
  int unsigned rx_window_first = 0;
  int unsigned rx_window_last = 0;

  initial begin
    tx_monitor = new(1);
    far_monitor = new(0);
    rx_monitor = new(0);
    far_receiver = new();
    dut_receiver = new();
    prbs = new();
    prbs.load(seed);
    prbs_kept = new();
    prbs_kept.load(seed);
    trace = $test$plusargs("flit_trace");
    note_oseq();
    for (int q = 0; q < 4; q++) begin
      pool[q] = 8'd16;
      consumed[q] = 0;
      far_total[q] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t checker: %s", $realtime, text);
  endfunction

  // Test hooks
  function automatic void expect_corruption(int lane, int beat, logic [15:0] mask);
    corruption_t item;
    item.lane = lane;
    item.beat = beat;
    item.mask = mask;
    corruptions.push_back(item);
  endfunction

  function automatic void expect_shift(int lane, int beats);
    tx_monitor.expect_shift(lane, beats);
  endfunction

  // Restart sequence numbers at the next training block of each direction
  function automatic void expect_sequence_reset(bit reload_prbs);
    tx_reset_pending = 1;
    rx_reset_pending = 1;
    if (reload_prbs) begin
      prbs_reload_pending = 1;
    end
  endfunction

  function automatic void expect_prbs_reload();
    prbs_reload_pending = 1;
  endfunction

  function automatic void start_window();
    measuring = 1;
    window_flits = 0;
    rx_window_flits = 0;
  endfunction

  function automatic void stop_window();
    measuring = 0;
  endfunction

  // Bytes per ns over whole flits, time in whole tx_clk cycles
  function automatic real window_throughput();
    real tx_rate;
    real rx_rate;
    if (window_flits < 2 || rx_window_flits < 2) begin
      return 0.0;
    end
    tx_rate = 256.0 * window_flits / real'(window_last - window_first + FLIT_BEATS);
    rx_rate = 256.0 * rx_window_flits / real'(rx_window_last - rx_window_first + FLIT_BEATS);
    return (tx_rate < rx_rate) ? tx_rate : rx_rate;
  endfunction

  // Keep the OSEQ values of the last few hundred cycles, and the one before them
  function automatic void note_oseq();
    oseq_values.push_back(oseq);
    oseq_cycles.push_back(cycle);
    while (oseq_cycles.size() > 1 && cycle - oseq_cycles[1] > replay_window) begin
      void'(oseq_values.pop_front());
      void'(oseq_cycles.pop_front());
    end
  endfunction

  function automatic void transmit_sequence_reset();
    early_accepts.delete();
    nseq = 0;
    oseq = 0;
    oseq_values.delete();
    oseq_cycles.delete();
    note_oseq();
    receiver_fields_hold = rx_reset_pending;
    in_replay = 0;
    nak_candidates.delete();
    for (int q = 0; q < 4; q++) begin
      consumed[q] = 0;
    end
    far_receiver.reset();
  endfunction

  // Fields that the port's receiver puts in its headers
  function automatic void check_receiver_fields(header_t header);
    if (header.ack_type == ACK_ACK) begin
      dut_acks++;
      if (seq_distance(header.ack_seq + 8'd1, dut_receiver.eseq) >= 128) begin
        fail($sformatf("ack(%0d) names a flit not yet delivered (ESEQ %0d)", header.ack_seq, dut_receiver.eseq));
      end
    end else if (header.ack_type == ACK_NAK) begin
      dut_naks++;
      last_nak_cycle = cycle;
      if (strict_naks) begin
        if (dut_naks > dut_receiver.naks_due) begin
          fail($sformatf("nak(%0d) without a new gap (%0d naks for %0d gaps)", header.ack_seq, dut_naks, dut_receiver.naks_due));
        end
        if (header.ack_seq != dut_receiver.nak_seq) begin
          fail($sformatf("nak(%0d) names the wrong flit, expected %0d", header.ack_seq, dut_receiver.nak_seq));
        end
      end
    end else if (!allow_ack_none && dut_receiver.accepted_since_reset > 8) begin
      fail("ack field is none after flits were accepted");
    end
    for (int q = 0; q < 4; q++) begin
      if (seq_distance(header.credit_total[q], dut_receiver.total[q]) >= 128) begin
        fail($sformatf("credit total %0d of queue %0d is ahead of accepted flits (%0d)", header.credit_total[q], q, dut_receiver.total[q]));
      end
    end
  endfunction

  function automatic void new_data_flit(flit_t flit, header_t header);
    flit_t expected;
    logic [7:0] available;
    // flits built before a link-down but never sent keep their old payload
    if (unsent_allowed) begin
      d2dx_prbs peek;
      peek = new();
      peek.state = prbs_kept.state;
      expected = peek.next_flit();
      if (flit_payload(flit) == flit_payload(expected)) begin
        prbs_kept.state = peek.state;
        unsent_flits++;
        note_unsent(header);
      end else if (flit_payload(flit)[0] == flit_payload(expected)[0]) begin
        // A flit begun before the link went down took the old sequence, so
        // the reloaded generator still starts with the next new flit.
        partial_flit(flit, expected, header);
        prbs_kept.state = peek.state;
      end else begin
        unsent_allowed = 0;
      end
    end
    if (!unsent_allowed) begin
      expected = prbs.next_flit();
      if (flit_payload(flit) != flit_payload(expected)) begin
        diagnose_payload(flit, header);
      end else begin
        prbs_kept.state = prbs.state;
      end
    end
    if (!queue_mask[header.flit_queue]) begin
      fail($sformatf("DATA flit %0d on disabled queue %0d", header.seq, header.flit_queue));
    end
    available = pool[header.flit_queue] + far_total[header.flit_queue] - consumed[header.flit_queue];
    if (available == 0 || available > 8'd192) begin
      fail($sformatf("DATA flit %0d on queue %0d without a credit", header.seq, header.flit_queue));
    end
    if (seq_distance(oseq, nseq) >= WINDOW) begin
      fail($sformatf("DATA flit %0d sent with a full window (OSEQ %0d)", header.seq, oseq));
    end
    sent[header.seq] = flit_payload(flit);
    sent_queue[header.seq] = header.flit_queue;
    consumed[header.flit_queue]++;
    nseq++;
    new_flits++;
    if (measuring) begin
      if (window_flits == 0) begin
        window_first = cycle;
      end
      window_last = cycle;
      window_flits++;
    end
  endfunction

  // Report a flit begun before the link went down and finished with other beats
  function automatic void partial_flit(flit_t flit, flit_t expected, header_t header);
    string beats;
    beats = "";
    for (int b = 0; b < FLIT_BEATS; b++) begin
      beats = {beats, (flit_payload(flit)[b] == flit_payload(expected)[b]) ? "c" : "-"};
    end
    fail($sformatf("DATA flit %0d was begun before the link went down and carries other beats after that point (beats against the old sequence: %s)",
                   header.seq, beats));
  endfunction

  function automatic void note_unsent(header_t header);
    if (trace) begin
      $display("%0t checker: flit %0d was built before the link went down and is sent now", $realtime, header.seq);
    end
  endfunction

  // Name the likely cause of a payload mismatch, then follow the port
  function automatic void diagnose_payload(flit_t flit, header_t header);
    d2dx_prbs from_seed;
    flit_t kept;
    from_seed = new();
    from_seed.load(seed);
    kept = prbs_kept.next_flit();
    if (flit_payload(flit) == flit_payload(kept)) begin
      fail($sformatf("payload of new DATA flit %0d continues the PRBS sequence, which should have been reloaded from PRBS_SEED", header.seq));
      prbs.state = prbs_kept.state;
    end else if (flit_payload(flit) == flit_payload(from_seed.next_flit())) begin
      fail($sformatf("payload of new DATA flit %0d restarts the PRBS sequence from PRBS_SEED unexpectedly", header.seq));
      prbs.state = from_seed.state;
      prbs_kept.state = from_seed.state;
    end else begin
      string beats;
      flit_t continued;
      flit_t restarted;
      from_seed.load(seed);
      restarted = flit_payload(from_seed.next_flit());
      continued = flit_payload(kept);
      beats = "";
      for (int b = 0; b < FLIT_BEATS; b++) begin
        beats = {beats, (flit_payload(flit)[b] == continued[b]) ? "c" : ((flit_payload(flit)[b] == restarted[b]) ? "s" : "-")};
      end
      fail($sformatf("payload of new DATA flit %0d is not the PRBS sequence (beats against continued/seed: %s)", header.seq, beats));
      prbs_kept.state = prbs.state;
    end
  endfunction

  function automatic void replayed_flit(flit_t flit, header_t header);
    if (flit_payload(flit) != sent[header.seq] || header.flit_queue != sent_queue[header.seq]) begin
      fail($sformatf("replayed flit %0d differs from its first transmission", header.seq));
    end
    replayed_flits++;
  endfunction

  function automatic void replay_start(flit_t flit, header_t header);
    int behind;
    bit named;
    behind = seq_distance(header.seq, nseq);
    if (behind == 0 || behind > WINDOW) begin
      fail($sformatf("DATA flit %0d out of order (next new %0d)", header.seq, nseq));
      return;
    end
    named = 0;
    foreach (nak_candidates[i]) begin
      named |= nak_candidates[i] == header.seq;
    end
    foreach (oseq_values[i]) begin
      named |= oseq_values[i] == header.seq;
    end
    if (!named) begin
      fail($sformatf("replay starts at %0d, neither a received nak nor a recent OSEQ (now %0d)", header.seq, oseq));
    end
    nak_candidates.delete();
    replays++;
    last_replay_cycle = cycle;
    replay_cycles.push_back(cycle);
    replayed_flit(flit, header);
    in_replay = header.seq + 8'd1 != nseq;
    replay_next = header.seq + 8'd1;
  endfunction

  function automatic void transmit_flit(flit_t flit, bit crc_ok);
    header_t header;
    flit_t repaired;
    bit found;
    flit_count++;

    // the link enters UP only after two whole blocks with aligned set
    if (block_before_flit && aligned_blocks_sent >= 0 && aligned_blocks_sent < 2) begin
      fail($sformatf("first flit after only %0d training blocks with aligned set", aligned_blocks_sent));
    end
    block_before_flit = 0;
    aligned_blocks_sent = 0;

    if (!crc_ok) begin
      found = 0;
      foreach (corruptions[i]) begin
        if (!found) begin
          repaired = flit;
          repaired[corruptions[i].beat][16*corruptions[i].lane +: 16] ^= corruptions[i].mask;
          if (flit_crc_ok(repaired)) begin
            found = 1;
            flit = repaired;
            corruptions[i].flit = flit_count;
            fired.push_back(corruptions[i]);
            corruptions.delete(i);
          end
        end
      end
      if (!found) begin
        fail("flit with an unscripted CRC error at the transmit pins");
        return;
      end
      scripted_crc_errors++;
    end
    header = flit_header(flit);
    if (trace) begin
      $display("%0t TX type %0d seq %0d ack %0d/%0d nseq %0d oseq %0d replay %0d/%0d", $realtime, header.flit_type, header.seq,
               header.ack_type, header.ack_seq, nseq, oseq, in_replay, replay_next);
    end
    if (header.reserved != '0) begin
      fail("reserved header bits set");
    end
    if (header.flit_type > TYPE_DATA || header.ack_type == 2'd3) begin
      fail($sformatf("reserved type %0d or ack_type %0d sent", header.flit_type, header.ack_type));
    end
    if (!receiver_fields_hold) begin
      check_receiver_fields(header);
    end
    if (header.flit_type == TYPE_NOP) begin
      nops++;
      if (header.flit_queue != 0 || header.seq != 0 || flit_payload(flit) != '0) begin
        fail("NOP flit with a queue, a sequence number or a payload");
      end
      if (in_replay) begin
        fail("NOP flit sent during a replay");
      end
      return;
    end
    if (after_training && !in_replay && header.seq == nseq && oseq != nseq) begin
      fail($sformatf("new flit %0d after link-up with flits %0d to %0d unacknowledged", header.seq, oseq, nseq - 8'd1));
    end
    after_training = 0;
    if (!in_replay && header.seq == nseq) begin
      new_data_flit(flit, header);
    end else if (in_replay && header.seq == replay_next) begin
      replayed_flit(flit, header);
      replay_next++;
      in_replay = replay_next != nseq;
    end else begin
      replay_start(flit, header);
    end
  endfunction

  // Flits that the port receives, and what they tell its transmitter
  function automatic void received_flit(flit_t flit, bit crc_ok);
    header_t header;
    rx_action_t action;
    action = dut_receiver.receive(flit, crc_ok);
    if (trace) begin
      $display("%0t RX type %0d seq %0d ack %0d/%0d crc %0d action %s eseq %0d", $realtime, flit_header(flit).flit_type,
               flit_header(flit).seq, flit_header(flit).ack_type, flit_header(flit).ack_seq, crc_ok, action.name(), dut_receiver.eseq);
    end
    if (!crc_ok || action == RX_PROTOCOL) begin
      return;
    end
    header = flit_header(flit);
    if (header.ack_type == ACK_ACK || header.ack_type == ACK_NAK) begin
      logic [7:0] acked;
      acked = (header.ack_type == ACK_NAK) ? header.ack_seq - 8'd1 : header.ack_seq;
      if (seq_distance(oseq, acked) < seq_distance(oseq, nseq)) begin
        oseq = acked + 8'd1;
        note_oseq();
      end
      if (header.ack_type == ACK_NAK && seq_distance(oseq, header.ack_seq) < seq_distance(oseq, nseq)) begin
        nak_candidates.push_back(header.ack_seq);
      end
    end
    for (int q = 0; q < 4; q++) begin
      far_total[q] = header.credit_total[q];
    end
    if (action == RX_ACCEPT && measuring) begin
      if (rx_window_flits == 0) begin
        rx_window_first = cycle;
      end
      rx_window_last = cycle;
      rx_window_flits++;
    end
  endfunction

  function automatic void far_side_flit(flit_t flit, bit crc_ok);
    rx_action_t action;
    header_t header;
    action = far_receiver.receive(flit, crc_ok);
    if (action == RX_ACCEPT) begin
      header = flit_header(flit);

      // hold a flit that the far side decodes before the transmit monitor does
      if (!in_replay && header.seq == nseq) begin
        early_accepts.push_back(flit);
      end else if (flit_payload(flit) != sent[header.seq]) begin
        fail($sformatf("far side accepts flit %0d with the wrong payload", header.seq));
      end
    end
  endfunction

  // Compare held far-side flits once the transmit monitor has sent them
  function automatic void check_early_accepts();
    while (early_accepts.size() > 0) begin
      header_t header;
      header = flit_header(early_accepts[0]);
      if (seq_distance(header.seq, nseq) == 0 || seq_distance(header.seq, nseq) > WINDOW) begin
        return;
      end
      if (flit_payload(early_accepts[0]) != sent[header.seq]) begin
        fail($sformatf("far side accepts flit %0d with the wrong payload", header.seq));
      end
      void'(early_accepts.pop_front());
    end
  endfunction

  always @(negedge tx_clk) begin
    decode_event_t event_now;
    if (enable) begin
      cycle++;

      // idle words are zero
      for (int k = 0; k < LANES; k++) begin
        if (!tx_valid[k] && tx_data[16*k +: 16] != '0) begin
          fail($sformatf("idle word on lane %0d is not zero", k));
        end
      end

      // port transmit stream
      event_now = tx_monitor.step(tx_data, tx_valid);
      if (event_now.block_error != 0) begin
        block_errors++;
        if (block_errors == 1) begin
          fail($sformatf("beat %0d of a training block is not the %s on every lane", event_now.block_error,
                         (event_now.block_error == 1) ? "status word" : "zero word of a 32-beat block"));
        end
      end
      if (event_now.new_delays || event_now.align_error || event_now.lost_alignment) begin
        aligned_blocks_sent = -1;
      end
      if (event_now.block_valid) begin
        in_replay = 0;
        after_training = 1;
        block_before_flit = 1;
        if (!event_now.block_status[0]) begin
          aligned_blocks_sent = 0;
        end else if (aligned_blocks_sent >= 0) begin
          aligned_blocks_sent++;
        end
        if (tx_reset_pending) begin
          tx_reset_pending = 0;
          transmit_sequence_reset();
        end
        if (prbs_reload_pending) begin
          prbs_reload_pending = 0;
          prbs.load(seed);
          unsent_allowed = 1;
        end
      end
      if (event_now.flit_valid) begin
        transmit_flit(event_now.flit, event_now.crc_ok);
        check_early_accepts();
      end

      // what the far side accepts
      event_now = far_monitor.step(tx_data, tx_valid);
      if (event_now.flit_valid) begin
        far_side_flit(event_now.flit, event_now.crc_ok);
      end

      // port receive stream
      event_now = rx_monitor.step(rx_source_data, rx_source_valid);
      if (event_now.block_valid) begin
        if (rx_reset_pending) begin
          rx_reset_pending = 0;
          dut_receiver.reset();
          receiver_fields_hold = tx_reset_pending;
          for (int q = 0; q < 4; q++) begin
            far_total[q] = 0;
          end
        end
      end
      if (event_now.flit_valid) begin
        received_flit(event_now.flit, event_now.crc_ok);
      end
    end
  end

endmodule
