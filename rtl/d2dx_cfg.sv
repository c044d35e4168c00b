// Configuration registers and AXI4-Lite subordinate

module d2dx_cfg
  import d2dx_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_irq,
  output logic        link_enable,
  output logic        tx_data_enable,
  output logic        script_enable,
  output logic [3:0]  queue_enable,
  output logic [30:0] prbs_seed,
  output logic [31:0] credit_pool,
  output logic [15:0] replay_timeout,
  output logic [3:0]  retrain_limit,
  output logic        capture_enable,
  output logic [7:0]  trigger_mask,
  output logic [8:0]  post_count,
  output logic        capture_trigger,
  input  logic [1:0]  link_state,
  input  logic        rx_aligned,
  input  logic        far_aligned,
  input  logic        replay_active,
  input  logic [6:0]  unacked_flits,
  input  logic [15:0] eb_overflow,
  input  logic        skew_range_event,
  input  logic        crc_error_event,
  input  logic        protocol_error_event,
  input  logic        script_error_event,
  input  logic        replay_timeout_event,
  input  logic        capture_done_event,
  input  logic        script_done_event,
  input  logic        link_up_event,
  input  logic [31:0] credit_available,
  input  logic [31:0] tx_flit_count,
  input  logic [31:0] tx_data_count,
  input  logic [31:0] rx_flit_count,
  input  logic [31:0] rx_data_count,
  input  logic [31:0] crc_error_count,
  input  logic [31:0] nak_sent_count,
  input  logic [31:0] nak_received_count,
  input  logic [31:0] replay_count,
  input  logic [31:0] timestamp,
  input  logic [31:0] nak_rx_time,
  input  logic [31:0] replay_time,
  input  logic [31:0] seq_state,
  input  logic [63:0] lane_delay,
  input  logic [63:0] lane_shift,
  input  logic [31:0] script_status,
  input  logic [31:0] capture_status,
  input  logic        capture_armed,
  output logic        script_mem_request,
  output logic        script_mem_write,
  output logic [9:0]  script_mem_addr,
  output logic [31:0] script_mem_wdata,
  input  logic        script_mem_done,
  input  logic        script_mem_error,
  input  logic [31:0] script_mem_rdata,
  output logic        capture_mem_request,
  output logic [12:0] capture_mem_addr,
  input  logic        capture_mem_done,
  input  logic        capture_mem_error,
  input  logic [31:0] capture_mem_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'hD2D00100;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam logic [11:0] EVENT_BITS = 12'hF3F;

  // register word indices
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_EVENT_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_LANE_OVERFLOW = 6'h05;
  localparam logic [5:0] REG_PRBS_SEED = 6'h06;
  localparam logic [5:0] REG_CREDIT_POOL = 6'h07;
  localparam logic [5:0] REG_CREDIT_AVAILABLE = 6'h08;
  localparam logic [5:0] REG_REPLAY_TIMEOUT = 6'h09;
  localparam logic [5:0] REG_RETRAIN_LIMIT = 6'h0A;
  localparam logic [5:0] REG_TX_FLIT_COUNT = 6'h0C;
  localparam logic [5:0] REG_TX_DATA_COUNT = 6'h0D;
  localparam logic [5:0] REG_RX_FLIT_COUNT = 6'h0E;
  localparam logic [5:0] REG_RX_DATA_COUNT = 6'h0F;
  localparam logic [5:0] REG_CRC_ERROR_COUNT = 6'h10;
  localparam logic [5:0] REG_NAK_SENT_COUNT = 6'h11;
  localparam logic [5:0] REG_NAK_RECEIVED_COUNT = 6'h12;
  localparam logic [5:0] REG_REPLAY_COUNT = 6'h13;
  localparam logic [5:0] REG_TIMESTAMP = 6'h14;
  localparam logic [5:0] REG_NAK_RX_TIME = 6'h15;
  localparam logic [5:0] REG_REPLAY_TIME = 6'h16;
  localparam logic [5:0] REG_SEQ_STATE = 6'h17;
  localparam logic [5:0] REG_LANE_DELAY_LO = 6'h18;
  localparam logic [5:0] REG_LANE_DELAY_HI = 6'h19;
  localparam logic [5:0] REG_LANE_SHIFT_LO = 6'h1A;
  localparam logic [5:0] REG_LANE_SHIFT_HI = 6'h1B;
  localparam logic [5:0] REG_SCRIPT_STATUS = 6'h1C;
  localparam logic [5:0] REG_CAPTURE_CONTROL = 6'h20;
  localparam logic [5:0] REG_CAPTURE_STATUS = 6'h21;
  localparam logic [5:0] REG_CAPTURE_TRIGGER = 6'h22;

  // core reset as seen by cfg_clk
  logic core_rst_seen_n;
  logic core_in_reset;

  d2dx_sync u_core_rst_seen_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  assign core_in_reset = !core_rst_seen_n;

  // access sequencing
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    HOLD,
    WINDOW,
    RESPOND
  } access_state_t;

  access_state_t state;
  logic          write_ready;
  logic          read_ready;
  logic          access_write;
  logic [15:2]   access_addr;
  logic [31:0]   access_wdata;
  logic          access_strobe_full;
  logic          hold_last;
  logic          response_valid;
  logic [1:0]    response;
  logic [31:0]   read_data;

  // address decode
  logic [5:0]  register_index;
  logic        in_registers;
  logic        in_script_window;
  logic        in_capture_window;
  logic        register_mapped;
  logic        register_core;
  logic [31:0] register_value;
  logic [1:0]  access_response;
  logic        window_needed;
  logic        register_write;

  assign register_index = access_addr[7:2];
  assign in_registers = access_addr[15:8] == 8'h00;
  assign in_script_window = access_addr[15:12] == 4'h4;
  assign in_capture_window = access_addr[15];

  // register state
  logic [11:0] event_status;
  logic [11:0] event_clear;
  logic [11:0] irq_enable;
  logic [15:0] lane_overflow;
  logic [15:0] lane_overflow_clear;
  logic        trigger_request;

  // read values
  always_comb begin
    register_mapped = 1'b1;
    register_core = 1'b0;
    register_value = '0;
    case (register_index)
      REG_ID: begin
        register_value = BLOCK_ID;
      end
      REG_CONTROL: begin
        register_value = {24'd0, queue_enable, 1'b0, script_enable, tx_data_enable, link_enable};
      end
      REG_STATUS: begin
        register_value = {9'd0, unacked_flits, 7'd0, replay_active, capture_status[2], capture_armed,
                          script_status[9], core_in_reset, far_aligned, rx_aligned, link_state};
      end
      REG_EVENT_STATUS: begin
        register_value = {20'd0, event_status};
      end
      REG_IRQ_ENABLE: begin
        register_value = {20'd0, irq_enable};
      end
      REG_LANE_OVERFLOW: begin
        register_value = {16'd0, lane_overflow};
      end
      REG_PRBS_SEED: begin
        register_value = {1'b0, prbs_seed};
      end
      REG_CREDIT_POOL: begin
        register_value = credit_pool;
      end
      REG_CREDIT_AVAILABLE: begin
        register_core = 1'b1;
        register_value = credit_available;
      end
      REG_REPLAY_TIMEOUT: begin
        register_value = {16'd0, replay_timeout};
      end
      REG_RETRAIN_LIMIT: begin
        register_value = {28'd0, retrain_limit};
      end
      REG_TX_FLIT_COUNT: begin
        register_core = 1'b1;
        register_value = tx_flit_count;
      end
      REG_TX_DATA_COUNT: begin
        register_core = 1'b1;
        register_value = tx_data_count;
      end
      REG_RX_FLIT_COUNT: begin
        register_core = 1'b1;
        register_value = rx_flit_count;
      end
      REG_RX_DATA_COUNT: begin
        register_core = 1'b1;
        register_value = rx_data_count;
      end
      REG_CRC_ERROR_COUNT: begin
        register_core = 1'b1;
        register_value = crc_error_count;
      end
      REG_NAK_SENT_COUNT: begin
        register_core = 1'b1;
        register_value = nak_sent_count;
      end
      REG_NAK_RECEIVED_COUNT: begin
        register_core = 1'b1;
        register_value = nak_received_count;
      end
      REG_REPLAY_COUNT: begin
        register_core = 1'b1;
        register_value = replay_count;
      end
      REG_TIMESTAMP: begin
        register_core = 1'b1;
        register_value = timestamp;
      end
      REG_NAK_RX_TIME: begin
        register_core = 1'b1;
        register_value = nak_rx_time;
      end
      REG_REPLAY_TIME: begin
        register_core = 1'b1;
        register_value = replay_time;
      end
      REG_SEQ_STATE: begin
        register_core = 1'b1;
        register_value = seq_state;
      end
      REG_LANE_DELAY_LO: begin
        register_core = 1'b1;
        register_value = lane_delay[31:0];
      end
      REG_LANE_DELAY_HI: begin
        register_core = 1'b1;
        register_value = lane_delay[63:32];
      end
      REG_LANE_SHIFT_LO: begin
        register_core = 1'b1;
        register_value = lane_shift[31:0];
      end
      REG_LANE_SHIFT_HI: begin
        register_core = 1'b1;
        register_value = lane_shift[63:32];
      end
      REG_SCRIPT_STATUS: begin
        register_core = 1'b1;
        register_value = script_status;
      end
      REG_CAPTURE_CONTROL: begin
        register_value = {7'd0, post_count, trigger_mask, 7'd0, capture_enable};
      end
      REG_CAPTURE_STATUS: begin
        register_core = 1'b1;
        register_value = capture_status;
      end
      REG_CAPTURE_TRIGGER: begin
        register_core = 1'b1;
      end
      default: begin
        register_mapped = 1'b0;
      end
    endcase
  end

  // response of the access in hand
  always_comb begin
    if (!(in_script_window || in_capture_window || (in_registers && register_mapped))) begin
      access_response = RESP_DECERR;
    end else if (access_write && !access_strobe_full) begin
      access_response = RESP_SLVERR;
    end else if ((in_script_window || in_capture_window || register_core) && core_in_reset) begin
      access_response = RESP_SLVERR;
    end else if (in_capture_window && access_write && capture_armed) begin
      access_response = RESP_SLVERR;
    end else begin
      access_response = RESP_OKAY;
    end
  end

  // Capture window writes are answered here, because the window is read-only.
  assign window_needed = access_response == RESP_OKAY && (in_script_window || (in_capture_window && !access_write));
  assign register_write = state == ACCESS && access_write && in_registers && access_response == RESP_OKAY;

  // AXI handshake and response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_strobe_full <= 1'b0;
      hold_last <= 1'b0;
      response_valid <= 1'b0;
      response <= RESP_OKAY;
      read_data <= '0;
      script_mem_request <= 1'b0;
      capture_mem_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            access_write <= 1'b1;
            access_addr <= s_axi_awaddr[15:2];
            access_wdata <= s_axi_wdata;
            access_strobe_full <= &s_axi_wstrb;
            state <= ACCESS;
          end else if (s_axi_arvalid) begin
            read_ready <= 1'b1;
            access_write <= 1'b0;
            access_addr <= s_axi_araddr[15:2];
            state <= ACCESS;
          end
        end

        ACCESS: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (window_needed) begin
            script_mem_request <= in_script_window;
            capture_mem_request <= in_capture_window;
            state <= WINDOW;
          end else if (in_registers && register_core && access_response == RESP_OKAY) begin
            read_data <= access_write ? 32'd0 : register_value;
            hold_last <= 1'b0;
            state <= HOLD;
          end else begin
            response <= access_response;
            read_data <= (access_write || access_response != RESP_OKAY) ? 32'd0 : register_value;
            response_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        // Hold a core register access for two cycles, so that a core reset asserted
        // up to its handshake reaches the synchronizer output and ends it with SLVERR.
        HOLD: begin
          if (core_in_reset) begin
            response <= RESP_SLVERR;
            read_data <= '0;
            response_valid <= 1'b1;
            state <= RESPOND;
          end else if (hold_last) begin
            response <= RESP_OKAY;
            response_valid <= 1'b1;
            state <= RESPOND;
          end else begin
            hold_last <= 1'b1;
          end
        end

        // A core reset ends the window access at once, since the core side drops it.
        WINDOW: begin
          if (core_in_reset) begin
            script_mem_request <= 1'b0;
            capture_mem_request <= 1'b0;
            response <= RESP_SLVERR;
            read_data <= '0;
            response_valid <= 1'b1;
            state <= RESPOND;
          end else if (script_mem_request && script_mem_done) begin
            script_mem_request <= 1'b0;
            response <= script_mem_error ? RESP_SLVERR : RESP_OKAY;
            read_data <= (access_write || script_mem_error) ? 32'd0 : script_mem_rdata;
            response_valid <= 1'b1;
            state <= RESPOND;
          end else if (capture_mem_request && capture_mem_done) begin
            capture_mem_request <= 1'b0;
            response <= capture_mem_error ? RESP_SLVERR : RESP_OKAY;
            read_data <= capture_mem_error ? 32'd0 : capture_mem_rdata;
            response_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (access_write ? s_axi_bready : s_axi_rready) begin
            response_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Every ready and valid falls with the synchronized reset, which asserts
  // asynchronously, so that no handshake completes while the block resets.
  assign s_axi_awready = write_ready && cfg_rst_sync_n;
  assign s_axi_wready = write_ready && cfg_rst_sync_n;
  assign s_axi_arready = read_ready && cfg_rst_sync_n;
  assign s_axi_bvalid = response_valid && access_write && cfg_rst_sync_n;
  assign s_axi_rvalid = response_valid && !access_write && cfg_rst_sync_n;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;
  assign s_axi_rdata = read_data;

  // window requests
  assign script_mem_write = access_write;
  assign script_mem_addr = access_addr[11:2];
  assign script_mem_wdata = access_wdata;
  assign capture_mem_addr = access_addr[14:2];

  // control registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      link_enable <= 1'b0;
      tx_data_enable <= 1'b0;
      script_enable <= 1'b0;
      queue_enable <= 4'hF;
      irq_enable <= '0;
      prbs_seed <= 31'h7FFFFFFF;
      credit_pool <= 32'h10101010;
      replay_timeout <= 16'h0400;
      retrain_limit <= 4'h4;
      capture_enable <= 1'b0;
      trigger_mask <= '0;
      post_count <= '0;
    end else if (register_write) begin
      case (register_index)
        REG_CONTROL: begin
          link_enable <= access_wdata[0];
          tx_data_enable <= access_wdata[1];
          script_enable <= access_wdata[2];
          queue_enable <= access_wdata[7:4];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= access_wdata[11:0] & EVENT_BITS;
        end
        REG_PRBS_SEED: begin
          prbs_seed <= access_wdata[30:0];
        end
        REG_CREDIT_POOL: begin
          credit_pool <= access_wdata;
        end
        REG_REPLAY_TIMEOUT: begin
          replay_timeout <= access_wdata[15:0];
        end
        REG_RETRAIN_LIMIT: begin
          retrain_limit <= access_wdata[3:0];
        end
        REG_CAPTURE_CONTROL: begin
          capture_enable <= access_wdata[0];
          trigger_mask <= access_wdata[15:8];
          post_count <= access_wdata[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  // write-one-to-clear strobes
  assign event_clear = (register_write && register_index == REG_EVENT_STATUS) ? access_wdata[11:0] : 12'd0;
  assign lane_overflow_clear = (register_write && register_index == REG_LANE_OVERFLOW) ? access_wdata[15:0] : 16'd0;

  // link leaving TRAIN or UP for DISABLED
  logic [1:0] link_state_seen;
  logic       link_down_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      link_state_seen <= LINK_DISABLED;
    end else begin
      link_state_seen <= link_state;
    end
  end

  assign link_down_event = link_state_seen != LINK_DISABLED && link_state == LINK_DISABLED;

  // sticky events
  logic [11:0] event_pulse;

  assign event_pulse = {link_down_event, link_up_event, script_done_event, capture_done_event, 2'b00,
                        replay_timeout_event, script_error_event, protocol_error_event, crc_error_event,
                        skew_range_event, |eb_overflow};

  d2dx_cfg_sticky #(
    .WIDTH (12)
  ) u_event_sticky (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .event_pulse (event_pulse),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .clear       (event_clear),
    .status      (event_status)
  );

  d2dx_cfg_sticky #(
    .WIDTH (16)
  ) u_lane_sticky (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .event_pulse (eb_overflow),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .clear       (lane_overflow_clear),
    .status      (lane_overflow)
  );

  // interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(event_status & irq_enable);
    end
  end

  // capture trigger, one cfg cycle per write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      trigger_request <= 1'b0;
    end else begin
      trigger_request <= register_write && register_index == REG_CAPTURE_TRIGGER && access_wdata[0];
    end
  end

  // The request spans two core cycles, so the core sees its rise and gives
  // exactly one core-cycle pulse per write.
  logic trigger_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      trigger_seen <= 1'b0;
      capture_trigger <= 1'b0;
    end else begin
      trigger_seen <= trigger_request;
      capture_trigger <= trigger_request && !trigger_seen;
    end
  end

  // a new window request never meets the previous one's done
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_sync_n && state == ACCESS && window_needed) begin
      assert (!script_mem_done && !capture_mem_done)
        else $error("window request raised before the last one was released");
    end
  end

endmodule
