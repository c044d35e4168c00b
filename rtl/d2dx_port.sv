// Gwadar-D2DX link exerciser port

module d2dx_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [15:0]  rx_clk,
  input  logic         rx_rst_n,
  input  logic [255:0] rx_data,
  input  logic [15:0]  rx_valid,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [255:0] tx_data,
  output logic [15:0]  tx_valid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_irq,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import d2dx_pkg::*;

  // clock roots
  logic        core_clk_root;
  logic        cfg_clk_root;
  logic        tx_clk_root;
  logic [15:0] rx_clk_root;

  d2dx_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_root)
  );

  d2dx_clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (cfg_clk_root)
  );

  d2dx_clock_mux u_tx_clk_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (tx_clk_root)
  );

  // resets of the core, cfg and tx domains
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic tx_rst_sync_n;

  d2dx_reset_sync u_core_rst_sync (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  d2dx_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk_root),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  d2dx_reset_sync u_tx_rst_sync (
    .clk        (tx_clk_root),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_rst_sync_n)
  );

  // rx and tx resets as seen by the core, assertion and release both synchronous
  logic rx_rst_seen_n;
  logic tx_rst_seen_n;
  logic rx_in_reset;
  logic tx_in_reset;

  d2dx_sync u_rx_rst_seen_sync (
    .clk (core_clk_root),
    .d   (rx_rst_n),
    .q   (rx_rst_seen_n)
  );

  d2dx_sync u_tx_rst_seen_sync (
    .clk (core_clk_root),
    .d   (tx_rst_n),
    .q   (tx_rst_seen_n)
  );

  assign rx_in_reset = !rx_rst_seen_n;
  assign tx_in_reset = !tx_rst_seen_n;

  // core reset as seen by the tx domain
  logic core_rst_seen_tx_n;

  d2dx_sync u_core_rst_seen_tx_sync (
    .clk (tx_clk_root),
    .d   (core_rst_n),
    .q   (core_rst_seen_tx_n)
  );

  // configuration fields, from cfg_clk registers
  logic        cfg_link_enable;
  logic        cfg_tx_data_enable;
  logic        cfg_script_enable;
  logic [3:0]  cfg_queue_enable;
  logic [30:0] cfg_prbs_seed;
  logic [31:0] cfg_credit_pool;
  logic [15:0] cfg_replay_timeout;
  logic [3:0]  cfg_retrain_limit;
  logic        cfg_capture_enable;
  logic [7:0]  cfg_trigger_mask;
  logic [8:0]  cfg_post_count;
  logic        capture_trigger_pulse;

  // receive lanes to the hub
  logic [15:0]      rx_lane_not_empty;
  logic [15:0]      rx_lane_two_entries;
  logic             rx_all_not_empty;
  logic             rx_all_two_entries;
  logic             rx_read_enable;
  logic             rx_read_clear;
  logic [16:0]      rx_read_word [16];
  logic [3:0]       rx_delay_sel [16];
  logic [16:0]      rx_lane_word [16];
  logic [15:0]      rx_lane_overflow;

  // transmit lanes from the hub
  logic [15:0]      tx_write_enable;
  logic [16:0]      tx_write_word [16];
  logic [5:0]       tx_lane_free_above [16];
  logic             tx_write_clear;
  logic [15:0]      tx_lane_not_empty;
  logic             tx_read_enable;

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane

    d2dx_clock_mux u_rx_clk_mux (
      .func_clk  (rx_clk[k]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk       (rx_clk_root[k])
    );

    // rx lane begin
    d2dx_rx_lane u_rx_lane (
      .rx_clk          (rx_clk_root[k]),
      .rx_rst_n        (rx_rst_n),
      .core_rst_n      (core_rst_n),
      .scan_mode       (scan_mode),
      .rx_data         (rx_data[16*k +: 16]),
      .rx_valid        (rx_valid[k]),
      .core_clk        (core_clk_root),
      .core_rst_sync_n (core_rst_sync_n),
      .read_clear      (rx_read_clear),
      .read_hold       (rx_in_reset),
      .all_not_empty   (rx_all_not_empty),
      .all_two_entries (rx_all_two_entries),
      .not_empty       (rx_lane_not_empty[k]),
      .two_entries     (rx_lane_two_entries[k]),
      .read_word       (rx_read_word[k]),
      .delay_sel       (rx_delay_sel[k]),
      .lane_word       (rx_lane_word[k]),
      .overflow        (rx_lane_overflow[k])
    );
    // rx lane end

    // tx lane begin
    d2dx_tx_lane u_tx_lane (
      .core_clk        (core_clk_root),
      .core_rst_sync_n (core_rst_sync_n),
      .write_clear     (tx_write_clear),
      .write_enable    (tx_write_enable[k]),
      .write_word      (tx_write_word[k]),
      .free_above      (tx_lane_free_above[k]),
      .tx_clk          (tx_clk_root),
      .tx_rst_sync_n   (tx_rst_sync_n),
      .core_rst_seen_n (core_rst_seen_tx_n),
      .read_enable     (tx_read_enable),
      .not_empty       (tx_lane_not_empty[k]),
      .tx_data         (tx_data[16*k +: 16]),
      .tx_valid        (tx_valid[k])
    );
    // tx lane end

  end

  // receive hub begin
  logic         rx_aligned;
  logic         rx_skew_range;
  logic [63:0]  rx_lane_delay;
  logic [255:0] rx_beat;
  logic         rx_beat_valid;
  logic         rx_beat_flit_start;
  logic         rx_flit_done;
  logic         rx_flit_crc_ok;
  logic [63:0]  rx_flit_header;
  logic         rx_train_status_valid;
  logic         rx_far_aligned;
  logic         rx_far_fresh;
  logic         rx_lost;
  logic         rx_alignment_error;
  logic [1:0]   link_state;
  logic         link_down;
  logic         link_up_pulse;
  logic         link_event;
  logic         seq_reset;
  logic         tx_train_aligned;
  logic         tx_train_fresh;
  logic         tx_block_sent;
  logic [1:0]   tx_sending;

  d2dx_rx_align u_rx_align (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .link_down      (link_down),
    .rx_lost        (rx_lost),
    .not_empty      (rx_lane_not_empty),
    .two_entries    (rx_lane_two_entries),
    .all_not_empty  (rx_all_not_empty),
    .all_two_entries (rx_all_two_entries),
    .read_enable    (rx_read_enable),
    .read_clear     (rx_read_clear),
    .rx_in_reset    (rx_in_reset),
    .read_word      (rx_read_word),
    .delay_sel      (rx_delay_sel),
    .aligned        (rx_aligned),
    .skew_range     (rx_skew_range),
    .lane_delay     (rx_lane_delay)
  );

  d2dx_rx_check u_rx_check (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .link_down         (link_down),
    .aligned           (rx_aligned),
    .retrain_limit     (cfg_retrain_limit),
    .lane_word         (rx_lane_word),
    .beat              (rx_beat),
    .beat_valid        (rx_beat_valid),
    .beat_flit_start   (rx_beat_flit_start),
    .flit_done         (rx_flit_done),
    .flit_crc_ok       (rx_flit_crc_ok),
    .flit_header       (rx_flit_header),
    .train_status_valid(rx_train_status_valid),
    .far_aligned       (rx_far_aligned),
    .far_fresh         (rx_far_fresh),
    .alignment_error   (rx_alignment_error),
    .lost              (rx_lost)
  );

  d2dx_link_ctrl u_link (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .link_enable       (cfg_link_enable),
    .rx_in_reset       (rx_in_reset),
    .tx_in_reset       (tx_in_reset),
    .eb_overflow       (|rx_lane_overflow),
    .rx_aligned        (rx_aligned),
    .train_status_valid(rx_train_status_valid),
    .far_aligned       (rx_far_aligned),
    .far_fresh         (rx_far_fresh),
    .tx_block_sent     (tx_block_sent),
    .tx_sending        (tx_sending),
    .link_state        (link_state),
    .link_down         (link_down),
    .link_up_pulse     (link_up_pulse),
    .link_event        (link_event),
    .seq_reset         (seq_reset),
    .train_aligned     (tx_train_aligned),
    .train_fresh       (tx_train_fresh)
  );
  // receive hub end

  // transmit hub begin
  logic         script_due;
  logic [63:0]  script_entry;
  logic         script_taken;
  logic         tx_flit_start;
  logic         script_shift_refused;
  logic [63:0]  tx_lane_shift;
  logic [31:0]  timestamp;
  logic         nak_scheduled;
  logic         nak_received;
  logic         replay_start;
  logic         crc_error_event;
  logic         protocol_error_event;
  logic         replay_timeout_event;
  logic [7:0]   seq_next;
  logic [7:0]   seq_oldest;
  logic [7:0]   seq_expected;
  logic [6:0]   unacked_flits;
  logic         replay_active;
  logic [31:0]  credit_available;
  logic [31:0]  tx_data_count;
  logic [31:0]  rx_flit_count;
  logic [31:0]  rx_data_count;
  logic [31:0]  crc_error_count;
  logic [31:0]  nak_sent_count;
  logic [31:0]  nak_received_count;
  logic [31:0]  replay_count;
  logic [31:0]  nak_rx_time;
  logic [31:0]  replay_time;
  logic         replay_write_request;
  logic         replay_read_request;
  logic [8:0]   replay_addr;
  logic [255:0] replay_wdata;
  logic [255:0] replay_rdata;

  d2dx_replay_buffer u_replay (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .write_request (replay_write_request),
    .read_request  (replay_read_request),
    .addr          (replay_addr),
    .wdata         (replay_wdata),
    .rdata         (replay_rdata)
  );

  d2dx_tx_read u_tx_read (
    .clk         (tx_clk_root),
    .rst_n       (tx_rst_sync_n),
    .not_empty   (tx_lane_not_empty),
    .read_enable (tx_read_enable)
  );

  d2dx_tx_path u_tx_path (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_sync_n),
    .link_state          (link_state),
    .link_down           (link_down),
    .seq_reset           (seq_reset),
    .tx_in_reset         (tx_in_reset),
    .train_aligned       (tx_train_aligned),
    .train_fresh         (tx_train_fresh),
    .block_sent          (tx_block_sent),
    .sending             (tx_sending),
    .tx_data_enable      (cfg_tx_data_enable),
    .queue_enable        (cfg_queue_enable),
    .prbs_seed           (cfg_prbs_seed),
    .link_enable         (cfg_link_enable),
    .credit_pool         (cfg_credit_pool),
    .replay_timeout      (cfg_replay_timeout),
    .rx_flit_done        (rx_flit_done),
    .rx_flit_crc_ok      (rx_flit_crc_ok),
    .rx_flit_header      (rx_flit_header),
    .script_due          (script_due),
    .script_entry        (script_entry),
    .script_taken        (script_taken),
    .flit_start          (tx_flit_start),
    .shift_refused       (script_shift_refused),
    .lane_shift          (tx_lane_shift),
    .lane_free_above     (tx_lane_free_above),
    .lane_write_enable   (tx_write_enable),
    .lane_write_word     (tx_write_word),
    .lane_write_clear    (tx_write_clear),
    .timestamp           (timestamp),
    .nak_scheduled       (nak_scheduled),
    .nak_received        (nak_received),
    .replay_start        (replay_start),
    .crc_error_event     (crc_error_event),
    .protocol_error_event(protocol_error_event),
    .replay_timeout_event(replay_timeout_event),
    .seq_next            (seq_next),
    .seq_oldest          (seq_oldest),
    .seq_expected        (seq_expected),
    .unacked_flits       (unacked_flits),
    .replay_active       (replay_active),
    .credit_available    (credit_available),
    .tx_data_count       (tx_data_count),
    .rx_flit_count       (rx_flit_count),
    .rx_data_count       (rx_data_count),
    .crc_error_count     (crc_error_count),
    .nak_sent_count      (nak_sent_count),
    .nak_received_count  (nak_received_count),
    .replay_count        (replay_count),
    .nak_rx_time         (nak_rx_time),
    .replay_time         (replay_time),
    .replay_write_request(replay_write_request),
    .replay_read_request (replay_read_request),
    .replay_addr         (replay_addr),
    .replay_wdata        (replay_wdata),
    .replay_rdata        (replay_rdata)
  );
  // transmit hub end

  // script, capture and configuration begin
  logic        script_mem_request;
  logic        script_mem_write;
  logic [9:0]  script_mem_addr;
  logic [31:0] script_mem_wdata;
  logic        script_mem_done;
  logic        script_mem_error;
  logic [31:0] script_mem_rdata;
  logic [31:0] script_status;
  logic [31:0] tx_flit_count;
  logic        script_done_event;
  logic        script_error_event;
  logic        script_fired;
  logic        capture_mem_request;
  logic [12:0] capture_mem_addr;
  logic        capture_mem_done;
  logic        capture_mem_error;
  logic [31:0] capture_mem_rdata;
  logic [31:0] capture_status;
  logic        capture_done_event;
  logic        capture_armed;

  d2dx_script u_script (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .script_enable (cfg_script_enable),
    .flit_start    (tx_flit_start),
    .script_taken  (script_taken),
    .script_due    (script_due),
    .script_entry  (script_entry),
    .script_fired  (script_fired),
    .mem_request   (script_mem_request),
    .mem_write     (script_mem_write),
    .mem_addr      (script_mem_addr),
    .mem_wdata     (script_mem_wdata),
    .mem_done      (script_mem_done),
    .mem_error     (script_mem_error),
    .mem_rdata     (script_mem_rdata),
    .status        (script_status),
    .tx_flit_count (tx_flit_count),
    .done_event    (script_done_event),
    .error_event   (script_error_event)
  );

  d2dx_capture u_capture (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .capture_enable   (cfg_capture_enable),
    .trigger_mask     (cfg_trigger_mask),
    .post_count       (cfg_post_count),
    .beat             (rx_beat),
    .beat_valid       (rx_beat_valid),
    .beat_flit_start  (rx_beat_flit_start),
    .crc_error        (crc_error_event),
    .nak_scheduled    (nak_scheduled),
    .nak_received     (nak_received),
    .replay_start     (replay_start),
    .script_fired     (script_fired),
    .software_trigger (capture_trigger_pulse),
    .link_event       (link_event),
    .timestamp        (timestamp),
    .mem_request      (capture_mem_request),
    .mem_addr         (capture_mem_addr),
    .mem_done         (capture_mem_done),
    .mem_error        (capture_mem_error),
    .mem_rdata        (capture_mem_rdata),
    .status           (capture_status),
    .armed            (capture_armed),
    .done_event       (capture_done_event)
  );

  d2dx_cfg u_cfg (
    .cfg_clk              (cfg_clk_root),
    .cfg_rst_sync_n       (cfg_rst_sync_n),
    .core_clk             (core_clk_root),
    .core_rst_sync_n      (core_rst_sync_n),
    .core_rst_n           (core_rst_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .cfg_irq              (cfg_irq),
    .link_enable          (cfg_link_enable),
    .tx_data_enable       (cfg_tx_data_enable),
    .script_enable        (cfg_script_enable),
    .queue_enable         (cfg_queue_enable),
    .prbs_seed            (cfg_prbs_seed),
    .credit_pool          (cfg_credit_pool),
    .replay_timeout       (cfg_replay_timeout),
    .retrain_limit        (cfg_retrain_limit),
    .capture_enable       (cfg_capture_enable),
    .trigger_mask         (cfg_trigger_mask),
    .post_count           (cfg_post_count),
    .capture_trigger      (capture_trigger_pulse),
    .link_state           (link_state),
    .rx_aligned           (rx_aligned),
    .far_aligned          (rx_far_aligned),
    .replay_active        (replay_active),
    .unacked_flits        (unacked_flits),
    .eb_overflow          (rx_lane_overflow),
    .skew_range_event     (rx_skew_range),
    .crc_error_event      (crc_error_event),
    .protocol_error_event (protocol_error_event),
    .script_error_event   (script_error_event | script_shift_refused),
    .replay_timeout_event (replay_timeout_event),
    .capture_done_event   (capture_done_event),
    .script_done_event    (script_done_event),
    .link_up_event        (link_up_pulse),
    .credit_available     (credit_available),
    .tx_flit_count        (tx_flit_count),
    .tx_data_count        (tx_data_count),
    .rx_flit_count        (rx_flit_count),
    .rx_data_count        (rx_data_count),
    .crc_error_count      (crc_error_count),
    .nak_sent_count       (nak_sent_count),
    .nak_received_count   (nak_received_count),
    .replay_count         (replay_count),
    .timestamp            (timestamp),
    .nak_rx_time          (nak_rx_time),
    .replay_time          (replay_time),
    .seq_state            ({8'd0, seq_expected, seq_oldest, seq_next}),
    .lane_delay           (rx_lane_delay),
    .lane_shift           (tx_lane_shift),
    .script_status        (script_status),
    .capture_status       (capture_status),
    .capture_armed        (capture_armed),
    .script_mem_request   (script_mem_request),
    .script_mem_write     (script_mem_write),
    .script_mem_addr      (script_mem_addr),
    .script_mem_wdata     (script_mem_wdata),
    .script_mem_done      (script_mem_done),
    .script_mem_error     (script_mem_error),
    .script_mem_rdata     (script_mem_rdata),
    .capture_mem_request  (capture_mem_request),
    .capture_mem_addr     (capture_mem_addr),
    .capture_mem_done     (capture_mem_done),
    .capture_mem_error    (capture_mem_error),
    .capture_mem_rdata    (capture_mem_rdata)
  );
  // script, capture and configuration end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
