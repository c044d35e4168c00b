// Link controller

module d2dx_link_ctrl
  import d2dx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_enable,
  input  logic       rx_in_reset,
  input  logic       tx_in_reset,
  input  logic       eb_overflow,
  input  logic       rx_aligned,
  input  logic       train_status_valid,
  input  logic       far_aligned,
  input  logic       far_fresh,
  input  logic       tx_block_sent,
  input  logic [1:0] tx_sending,
  output logic [1:0] link_state,
  output logic       link_down,
  output logic       link_up_pulse,
  output logic       link_event,
  output logic       seq_reset,
  output logic       train_aligned,
  output logic       train_fresh
);

  localparam logic [1:0] SENDING_TRAINING = 2'd1;

  logic       down_now;
  logic [1:0] state_next;
  logic       far_ready;
  logic       block_aligned;
  logic [1:0] aligned_blocks;
  logic [1:0] aligned_blocks_next;
  logic       ready_to_leave;

  assign down_now = !link_enable || rx_in_reset || tx_in_reset || eb_overflow;
  assign train_aligned = rx_aligned;

  // sent blocks that carried aligned from start to end
  // A block counts only if the receiver was aligned when it started and
  // stayed aligned until it was sent, so its status word said aligned.
  assign aligned_blocks_next = (aligned_blocks == 2'd2) ? 2'd2 : aligned_blocks + 2'(block_aligned);
  assign ready_to_leave = rx_aligned && far_ready && aligned_blocks_next == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || link_state != LINK_TRAIN || !rx_aligned) begin
      aligned_blocks <= '0;
    end else if (tx_block_sent) begin
      aligned_blocks <= aligned_blocks_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_aligned) begin
      block_aligned <= 1'b0;
    end else if (tx_block_sent || tx_sending != SENDING_TRAINING) begin
      block_aligned <= 1'b1;
    end
  end

  // far side status since entering TRAIN
  always_ff @(posedge clk) begin
    if (!rst_n || link_state != LINK_TRAIN || !rx_aligned) begin
      far_ready <= 1'b0;
    end else if (train_status_valid) begin
      far_ready <= far_aligned;
    end
  end

  // link state
  always_comb begin
    state_next = link_state;
    case (link_state)
      LINK_DISABLED: begin
        state_next = LINK_TRAIN;
      end
      LINK_TRAIN: begin
        if (tx_block_sent && ready_to_leave) begin
          state_next = LINK_UP;
        end
      end
      LINK_UP: begin
        if (!rx_aligned || (train_status_valid && !far_aligned)) begin
          state_next = LINK_TRAIN;
        end
      end
      default: begin
        state_next = LINK_DISABLED;
      end
    endcase
    if (down_now) begin
      state_next = LINK_DISABLED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_DISABLED;
      link_down <= 1'b1;
      link_up_pulse <= 1'b0;
      link_event <= 1'b0;
    end else begin
      link_state <= state_next;
      link_down <= down_now;
      link_up_pulse <= state_next == LINK_UP && link_state != LINK_UP;
      link_event <= state_next != link_state;
    end
  end

  // fresh until the first UP after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_fresh <= 1'b1;
    end else if (state_next == LINK_UP) begin
      train_fresh <= 1'b0;
    end
  end

  // Taken straight from registers so that the sequence reset lands before
  // a change to UP on the same block.
  assign seq_reset = link_state == LINK_TRAIN && train_status_valid && far_fresh;

endmodule
