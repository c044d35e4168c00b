// Transmit lane FIFO

module d2dx_tx_lane
  import d2dx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        write_clear,
  input  logic        write_enable,
  input  logic [16:0] write_word,
  output logic [5:0]  free_above,
  input  logic        tx_clk,
  input  logic        tx_rst_sync_n,
  input  logic        core_rst_seen_n,
  input  logic        read_enable,
  output logic        not_empty,
  output logic [15:0] tx_data,
  output logic        tx_valid
);

  localparam int PTR_BITS = TX_FIFO_ADDR + 1;
  localparam int HISTORY_BITS = $clog2(DESKEW_DEPTH);

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // storage, written on core_clk and read on tx_clk
  logic [16:0] entry [TX_FIFO_DEPTH];

  // core side
  pointer_t   wr_ptr;
  pointer_t   wr_ptr_next;
  pointer_t   wr_gray;
  pointer_t   rd_gray_core;
  pointer_t   core_level;
  logic [2:0] free_next;

  // tx side
  pointer_t rd_ptr;
  pointer_t rd_gray;
  pointer_t wr_gray_tx;
  pointer_t tx_level;
  logic     read_reset;
  logic     reported;
  logic     lane_read;
  logic [3:0] lag;
  logic [DESKEW_DEPTH-1:0] read_history;

  assign wr_ptr_next = wr_ptr + pointer_t'(write_enable);

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      entry[wr_ptr[TX_FIFO_ADDR-1:0]] <= write_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || write_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  d2dx_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk (core_clk),
    .d   (rd_gray),
    .q   (rd_gray_core)
  );

  // free entries after this edge's write, saturated at 7
  // A level above the depth is only seen while the far side resets, and counts as full.
  assign core_level = wr_ptr_next - from_gray(rd_gray_core);

  always_comb begin
    if (core_level > pointer_t'(TX_FIFO_DEPTH)) begin
      free_next = '0;
    end else if (pointer_t'(TX_FIFO_DEPTH) - core_level > pointer_t'(7)) begin
      free_next = 3'd7;
    end else begin
      free_next = 3'(pointer_t'(TX_FIFO_DEPTH) - core_level);
    end
  end

  // Bit c of the report is set while more than c entries are free. The hub
  // then only ANDs the lanes, which keeps the compare out of the path across
  // the die.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || write_clear) begin
      free_above <= '0;
    end else begin
      for (int count = 0; count < 6; count++) begin
        free_above[count] <= free_next > 3'(count);
      end
    end
  end

  // tx side
  assign read_reset = !tx_rst_sync_n || !core_rst_seen_n;

  d2dx_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk (tx_clk),
    .d   (wr_gray),
    .q   (wr_gray_tx)
  );

  assign tx_level = from_gray(wr_gray_tx) - rd_ptr;

  // report a word to the lockstep read
  // The read decided from last cycle's report may still be pending, so a lane
  // that reported a word last cycle needs two to report again.
  // A late lane holds every word that the others have reported, because the
  // builder writes all lanes in the same cycle, so it only follows.
  always_comb begin
    if (read_reset || tx_level > pointer_t'(TX_FIFO_DEPTH)) begin
      not_empty = 1'b0;
    end else if (lag != '0) begin
      not_empty = 1'b1;
    end else if (tx_level == '0) begin
      not_empty = 1'b0;
    end else if (reported) begin
      not_empty = tx_level > pointer_t'(1);
    end else begin
      not_empty = 1'b1;
    end
  end

  // follow the lockstep read, late by the lane's shift
  // Each shift entry read makes the lane follow the read decisions one cycle
  // later. A stall then reaches this lane as many cycles after the others, so
  // the lane is late by a fixed time and not by a count of words.
  assign lane_read = (lag == '0) ? read_enable : read_history[HISTORY_BITS'(lag - 4'd1)];

  always_ff @(posedge tx_clk) begin
    if (read_reset) begin
      read_history <= '0;
      lag <= '0;
    end else begin
      read_history <= {read_history[DESKEW_DEPTH-2:0], read_enable};
      if (lane_read && !entry[rd_ptr[TX_FIFO_ADDR-1:0]][16] && lag != 4'(DESKEW_DEPTH)) begin
        lag <= lag + 4'd1;
      end
    end
  end

  // read into the output register, idle word otherwise
  always_ff @(posedge tx_clk) begin
    if (read_reset) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      reported <= 1'b0;
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      reported <= not_empty;
      if (lane_read) begin
        rd_ptr <= rd_ptr + pointer_t'(1);
        rd_gray <= to_gray(rd_ptr + pointer_t'(1));
        tx_valid <= entry[rd_ptr[TX_FIFO_ADDR-1:0]][16];
        tx_data <= entry[rd_ptr[TX_FIFO_ADDR-1:0]][15:0];
      end else begin
        tx_valid <= 1'b0;
        tx_data <= '0;
      end
    end
  end

endmodule
