// Receive lane front end

module d2dx_rx_lane
  import d2dx_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        read_clear,
  input  logic        read_hold,
  input  logic        all_not_empty,
  input  logic        all_two_entries,
  output logic        not_empty,
  output logic        two_entries,
  output logic [16:0] read_word,
  input  logic [3:0]  delay_sel,
  output logic [16:0] lane_word,
  output logic        overflow
);

  localparam int DELAY_REGS = DESKEW_TAPS - 1;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // rx_clk side resets
  logic rx_rst_sync_n;
  logic core_rst_seen_n;
  logic write_rst_n;

  d2dx_reset_sync u_rx_rst_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_rst_sync_n)
  );

  d2dx_sync u_core_rst_seen_sync (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  assign write_rst_n = rx_rst_sync_n & core_rst_seen_n;

  // input register
  logic [16:0] in_word;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      in_word <= '0;
    end else begin
      in_word <= {rx_valid, rx_data};
    end
  end

  // elastic buffer write side
  logic [RX_EB_DEPTH-1:0][16:0] entry;
  logic [4:0]  wr_ptr;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_rx;
  logic        full;
  logic        overflow_toggle;

  d2dx_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk (rx_clk),
    .d   (rd_gray),
    .q   (rd_gray_rx)
  );

  // Full means the writer is exactly one buffer ahead. In Gray code that
  // is the read pointer with its two top bits inverted.
  assign full = wr_gray == {~rd_gray_rx[4:3], rd_gray_rx[2:0]};

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (!full) begin
      wr_ptr <= wr_ptr + 5'd1;
      wr_gray <= to_gray(wr_ptr + 5'd1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_rst_n && !full) begin
      entry[wr_ptr[3:0]] <= in_word;
    end
  end

  // The toggle is cleared by the core reset alone. An rx reset leaves it
  // as it is, so the core side sees no false overflow edge.
  always_ff @(posedge rx_clk) begin
    if (!core_rst_seen_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_rst_n && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // write pointer into core_clk
  logic [4:0] wr_gray_core;
  logic [4:0] occupancy;

  d2dx_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  // read pointers
  // The Gray pointer of the next entry is kept in a register, so the
  // hub's flags are plain compares of Gray codes. The one-hot select
  // drives the entry mux in place of the binary pointer.
  logic [4:0]  rd_ptr;
  logic [4:0]  rd_gray_next;
  logic [15:0] read_select;
  logic        advance;

  assign not_empty = wr_gray_core != rd_gray;
  assign two_entries = not_empty && wr_gray_core != rd_gray_next;

  // drain after an overflow
  // The lockstep read keeps the fill difference between lanes, so a lane
  // that overflowed would stay full. It reads on its own in the hub's idle
  // cycles until three entries are left, which lets the link retrain
  // without an rx reset. It never takes the last entry before a read that
  // the hub may already have decided.
  logic draining;
  logic drain_read;

  // lockstep read decision, one copy a lane
  // Every lane keeps its own copy of the hub's read decision, with the same
  // inputs and update, so the decision fans out inside the lane and not
  // across the whole lane band.
  logic read_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || read_hold) begin
      read_enable <= 1'b0;
    end else if (read_enable) begin
      read_enable <= all_two_entries;
    end else begin
      read_enable <= all_not_empty;
    end
  end

  assign occupancy = from_gray(wr_gray_core) - rd_ptr;
  assign drain_read = draining && !read_enable && two_entries;
  assign advance = read_enable || drain_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || read_clear) begin
      draining <= 1'b0;
    end else if (overflow) begin
      draining <= 1'b1;
    end else if (occupancy < 5'd4) begin
      draining <= 1'b0;
    end
  end

  // advance on every read
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || read_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_gray_next <= 5'b00001;
      read_select <= 16'h0001;
    end else if (advance) begin
      rd_ptr <= rd_ptr + 5'd1;
      rd_gray <= rd_gray_next;
      rd_gray_next <= to_gray(rd_ptr + 5'd2);
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  // select the head entry
  logic [16:0] head_word;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < RX_EB_DEPTH; i++) begin
      head_word = head_word | (entry[i] & {17{read_select[i]}});
    end
  end

  // deskew delay line
  logic [DELAY_REGS-1:0][16:0] delay_word;
  logic [16:0] delayed_word;
  logic [16:0] tap_word;

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      delay_word[0] <= head_word;
      for (int i = 1; i < DELAY_REGS; i++) begin
        delay_word[i] <= delay_word[i-1];
      end
    end
  end

  // Tap 0 is taken at the last mux level because the head entry arrives
  // late.
  assign delayed_word = delay_word[delay_sel - 4'd1];
  assign tap_word = (delay_sel == 4'd0) ? head_word : delayed_word;

  assign read_word = delay_word[0];

  // lane output register, idle when no read
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      lane_word <= tap_word;
    end else begin
      lane_word <= '0;
    end
  end

  // overflow event into core_clk
  logic overflow_toggle_core;
  logic overflow_toggle_seen;

  d2dx_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
      overflow <= overflow_toggle_core ^ overflow_toggle_seen;
    end
  end

endmodule
