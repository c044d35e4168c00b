// Receive lockstep read and alignment

module d2dx_rx_align
  import d2dx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_down,
  input  logic        rx_lost,
  input  logic [15:0] not_empty,
  input  logic [15:0] two_entries,
  output logic        all_not_empty,
  output logic        all_two_entries,
  output logic        read_enable,
  output logic        read_clear,
  input  logic        rx_in_reset,
  input  logic [16:0] read_word [LANES],
  output logic [3:0]  delay_sel [LANES],
  output logic        aligned,
  output logic        skew_range,
  output logic [63:0] lane_delay
);

  localparam logic [3:0] MAX_TAP = 4'(DESKEW_DEPTH + 2);

  // lockstep read
  // The decision is registered, so a lane must still hold an entry after
  // the read already under way. With a read pending it needs two.
  logic slot;

  assign all_not_empty = &not_empty;
  assign all_two_entries = &two_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_clear <= 1'b0;
      slot <= 1'b0;
    end else begin
      read_clear <= rx_in_reset;
      slot <= read_enable;
      if (rx_in_reset) begin
        read_enable <= 1'b0;
      end else if (read_enable) begin
        read_enable <= all_two_entries;
      end else begin
        read_enable <= all_not_empty;
      end
    end
  end

  // marker arrivals
  // A lane's arrival is taken at the status word that follows its marker,
  // skipping idle words. Every lane carries the same sequence, so the
  // offsets between lanes are those of the markers, and a lone marker
  // word in flit payload does not start a search.
  logic [15:0] is_marker;
  logic [15:0] is_status;
  logic [15:0] marker_last;
  logic [15:0] arrive;
  logic        arrive_slot;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      is_marker[k] = read_word[k][16] && read_word[k][15:0] == MARKER_WORD;
      is_status[k] = read_word[k][16] && read_word[k][15:8] == STATUS_TAG && read_word[k][7:2] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      marker_last <= '0;
      arrive <= '0;
      arrive_slot <= 1'b0;
    end else begin
      arrive_slot <= slot;
      for (int k = 0; k < LANES; k++) begin
        arrive[k] <= slot && is_status[k] && marker_last[k];
        if (slot && read_word[k][16]) begin
          marker_last[k] <= is_marker[k];
        end
      end
    end
  end

  // search over one block
  logic [15:0] seen;
  logic [3:0]  count [LANES];
  logic [3:0]  measured [LANES];
  logic        complete;
  logic        spread_over;
  logic        match;
  logic        agreed_once;

  always_comb begin
    spread_over = 1'b0;
    match = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (seen[k] && count[k] == MAX_TAP) begin
        spread_over = 1'b1;
      end
      measured[k] = seen[k] ? count[k] + 4'd1 : 4'd0;
      if (measured[k] != delay_sel[k]) begin
        match = 1'b0;
      end
    end
    complete = &(seen | arrive);
  end

  // set taps, then wait for two blocks that leave the delay lines together
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      seen <= '0;
      for (int k = 0; k < LANES; k++) begin
        count[k] <= '0;
        delay_sel[k] <= '0;
      end
      agreed_once <= 1'b0;
      aligned <= 1'b0;
      skew_range <= 1'b0;
    end else begin
      skew_range <= 1'b0;
      if (rx_lost) begin
        seen <= '0;
        for (int k = 0; k < LANES; k++) begin
          count[k] <= '0;
        end
        agreed_once <= 1'b0;
        aligned <= 1'b0;
      end else if (!aligned && arrive_slot) begin
        if (spread_over) begin
          seen <= '0;
          for (int k = 0; k < LANES; k++) begin
            count[k] <= '0;
          end
          agreed_once <= 1'b0;
          skew_range <= 1'b1;
        end else if (complete) begin
          seen <= '0;
          for (int k = 0; k < LANES; k++) begin
            count[k] <= '0;
          end
          if (match) begin
            agreed_once <= 1'b1;
            aligned <= agreed_once;
          end else begin
            for (int k = 0; k < LANES; k++) begin
              delay_sel[k] <= measured[k];
            end
            agreed_once <= 1'b0;
          end
        end else begin
          seen <= seen | arrive;
          for (int k = 0; k < LANES; k++) begin
            if (seen[k]) begin
              count[k] <= count[k] + 4'd1;
            end
          end
        end
      end
    end
  end

  // taps for LANE_DELAY
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_delay[4*k +: 4] = delay_sel[k];
    end
  end

endmodule
