// Transmit hub

module d2dx_tx_path
  import d2dx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   link_state,
  input  logic         link_down,
  input  logic         seq_reset,
  input  logic         tx_in_reset,
  input  logic         train_aligned,
  input  logic         train_fresh,
  output logic         block_sent,
  output logic [1:0]   sending,
  input  logic         tx_data_enable,
  input  logic [3:0]   queue_enable,
  input  logic [30:0]  prbs_seed,
  input  logic         link_enable,
  input  logic [31:0]  credit_pool,
  input  logic [15:0]  replay_timeout,
  input  logic         rx_flit_done,
  input  logic         rx_flit_crc_ok,
  input  logic [63:0]  rx_flit_header,
  input  logic         script_due,
  input  logic [63:0]  script_entry,
  output logic         script_taken,
  output logic         flit_start,
  output logic         shift_refused,
  output logic [63:0]  lane_shift,
  input  logic [5:0]   lane_free_above [LANES],
  output logic [LANES-1:0] lane_write_enable,
  output logic [16:0]  lane_write_word [LANES],
  output logic         lane_write_clear,
  input  logic [31:0]  timestamp,
  output logic         nak_scheduled,
  output logic         nak_received,
  output logic         replay_start,
  output logic         crc_error_event,
  output logic         protocol_error_event,
  output logic         replay_timeout_event,
  output logic [7:0]   seq_next,
  output logic [7:0]   seq_oldest,
  output logic [7:0]   seq_expected,
  output logic [6:0]   unacked_flits,
  output logic         replay_active,
  output logic [31:0]  credit_available,
  output logic [31:0]  tx_data_count,
  output logic [31:0]  rx_flit_count,
  output logic [31:0]  rx_data_count,
  output logic [31:0]  crc_error_count,
  output logic [31:0]  nak_sent_count,
  output logic [31:0]  nak_received_count,
  output logic [31:0]  replay_count,
  output logic [31:0]  nak_rx_time,
  output logic [31:0]  replay_time,
  output logic         replay_write_request,
  output logic         replay_read_request,
  output logic [8:0]   replay_addr,
  output logic [255:0] replay_wdata,
  input  logic [255:0] replay_rdata
);

  // sequencer to retry controller
  logic        resume;
  logic        start_data;
  logic        start_replay;
  logic        data_flit_open;
  logic        replay_now;
  logic [5:0]  replay_slot;
  logic        replay_first;
  logic        data_ok;
  logic [1:0]  data_queue;

  // sequencer to pipeline
  logic        issue_valid;
  logic        issue_train;
  logic        issue_flit;
  logic        issue_data;
  logic        issue_replay;
  logic        issue_shift;
  logic [$clog2(TRAIN_BEATS)-1:0] issue_beat;
  logic [5:0]  issue_slot;
  logic [1:0]  issue_status;
  logic [3:0]  issue_lane;
  logic        issue_corrupt;
  logic [15:0] issue_mask;
  logic        issue_withhold;
  logic        issue_replay_first;
  logic [2:0]  in_flight;

  // pipeline to retry controller
  logic        header_built;
  logic        header_withhold;
  logic [51:0] header_fields;
  logic        replay_written;

  logic [255:0] prbs_beat;
  logic         abort;

  // stop sending on link down, a tx reset or a disabled link
  assign abort = link_down || tx_in_reset || link_state == LINK_DISABLED;

  // empty the lane FIFOs while the tx side is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write_clear <= 1'b1;
    end else begin
      lane_write_clear <= tx_in_reset;
    end
  end

  d2dx_retry_ctrl u_retry (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_state           (link_state),
    .link_down            (link_down),
    .seq_reset            (seq_reset),
    .tx_data_enable       (tx_data_enable),
    .queue_enable         (queue_enable),
    .credit_pool          (credit_pool),
    .replay_timeout       (replay_timeout),
    .rx_flit_done         (rx_flit_done),
    .rx_flit_crc_ok       (rx_flit_crc_ok),
    .rx_flit_header       (rx_flit_header),
    .timestamp            (timestamp),
    .resume               (resume),
    .start_data           (start_data),
    .start_replay         (start_replay),
    .replay_now           (replay_now),
    .replay_slot          (replay_slot),
    .replay_first         (replay_first),
    .data_ok              (data_ok),
    .data_queue           (data_queue),
    .header_built         (header_built),
    .header_withhold      (header_withhold),
    .header_fields        (header_fields),
    .replay_written       (replay_written),
    .nak_scheduled        (nak_scheduled),
    .nak_received         (nak_received),
    .replay_start         (replay_start),
    .crc_error_event      (crc_error_event),
    .protocol_error_event (protocol_error_event),
    .replay_timeout_event (replay_timeout_event),
    .seq_next             (seq_next),
    .seq_oldest           (seq_oldest),
    .seq_expected         (seq_expected),
    .unacked_flits        (unacked_flits),
    .replay_active        (replay_active),
    .credit_available     (credit_available),
    .tx_data_count        (tx_data_count),
    .rx_flit_count        (rx_flit_count),
    .rx_data_count        (rx_data_count),
    .crc_error_count      (crc_error_count),
    .nak_sent_count       (nak_sent_count),
    .nak_received_count   (nak_received_count),
    .replay_count         (replay_count),
    .nak_rx_time          (nak_rx_time),
    .replay_time          (replay_time)
  );

  d2dx_tx_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_state         (link_state),
    .abort              (abort),
    .tx_in_reset        (tx_in_reset),
    .seq_reset          (seq_reset),
    .train_aligned      (train_aligned),
    .train_fresh        (train_fresh),
    .block_sent         (block_sent),
    .sending            (sending),
    .script_due         (script_due),
    .script_entry       (script_entry),
    .script_taken       (script_taken),
    .flit_start         (flit_start),
    .shift_refused      (shift_refused),
    .lane_shift         (lane_shift),
    .lane_free_above    (lane_free_above),
    .in_flight          (in_flight),
    .replay_now         (replay_now),
    .replay_slot        (replay_slot),
    .replay_first       (replay_first),
    .data_ok            (data_ok),
    .data_slot          (seq_next[5:0]),
    .resume             (resume),
    .start_data         (start_data),
    .start_replay       (start_replay),
    .data_flit_open     (data_flit_open),
    .issue_valid        (issue_valid),
    .issue_train        (issue_train),
    .issue_flit         (issue_flit),
    .issue_data         (issue_data),
    .issue_replay       (issue_replay),
    .issue_shift        (issue_shift),
    .issue_beat         (issue_beat),
    .issue_slot         (issue_slot),
    .issue_status       (issue_status),
    .issue_lane         (issue_lane),
    .issue_corrupt      (issue_corrupt),
    .issue_mask         (issue_mask),
    .issue_withhold     (issue_withhold),
    .issue_replay_first (issue_replay_first)
  );

  // payload, reloaded while the link is disabled by software
  // The reload waits for the end of a new DATA flit in progress. LINK_ENABLE
  // falls a cycle or two before link_down, and a flit stalled on lane room in
  // that gap would otherwise finish into the replay buffer with seed beats.
  d2dx_prbs u_prbs (
    .clk     (clk),
    .rst_n   (rst_n),
    .seed    (prbs_seed),
    .load    (!link_enable && !data_flit_open),
    .advance (issue_data),
    .beat    (prbs_beat)
  );

  d2dx_tx_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (abort),
    .issue_valid        (issue_valid),
    .issue_train        (issue_train),
    .issue_flit         (issue_flit),
    .issue_data         (issue_data),
    .issue_replay       (issue_replay),
    .issue_shift        (issue_shift),
    .issue_beat         (issue_beat),
    .issue_slot         (issue_slot),
    .issue_status       (issue_status),
    .issue_lane         (issue_lane),
    .issue_corrupt      (issue_corrupt),
    .issue_mask         (issue_mask),
    .issue_withhold     (issue_withhold),
    .issue_replay_first (issue_replay_first),
    .header_seq         (seq_next),
    .header_queue       (data_queue),
    .prbs_beat          (prbs_beat),
    .header_built       (header_built),
    .header_withhold    (header_withhold),
    .header_fields      (header_fields),
    .replay_written     (replay_written),
    .write_request      (replay_write_request),
    .read_request       (replay_read_request),
    .addr               (replay_addr),
    .wdata              (replay_wdata),
    .rdata              (replay_rdata),
    .lane_write_enable  (lane_write_enable),
    .lane_write_word    (lane_write_word),
    .in_flight          (in_flight)
  );

endmodule
