// Script engine

module d2dx_script
  import d2dx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        script_enable,
  input  logic        flit_start,
  input  logic        script_taken,
  output logic        script_due,
  output logic [63:0] script_entry,
  output logic        script_fired,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [9:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic        mem_error,
  output logic [31:0] mem_rdata,
  output logic [31:0] status,
  output logic [31:0] tx_flit_count,
  output logic        done_event,
  output logic        error_event
);

  // start and stop
  logic enable_seen;
  logic start;
  logic stop_request;
  logic running;
  logic done;

  assign start = script_enable && !enable_seen;
  assign stop_request = running && !script_enable;

  // memory port, shared by the engine and the window
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata_b0;
  logic [63:0] ram_rdata_b1;
  logic [1:0]  ram_clk;
  logic        read_pending;
  logic        read_bank;
  logic [63:0] read_data;
  logic        port_idle;

  assign port_idle = !(|ram_enable) && !read_pending;

  // engine state
  logic [8:0]  fetch_index;
  logic        fetch_exhausted;
  logic        engine_read;
  logic        next_valid;
  logic [8:0]  next_index;
  logic        current_valid;
  logic [63:0] current_entry;
  logic [8:0]  current_index;
  logic        due;
  logic        missed;
  logic        fired_this_flit;
  logic [31:0] flit_count;
  logic [15:0] missed_count;
  logic [8:0]  entry_index;

  // window state
  logic window_active;
  logic window_error_start;
  logic window_read_start;

  // entry decisions
  logic       fire;
  logic       consume;
  logic       promote;
  logic [2:0] next_action;
  logic       next_is_end;
  logic       next_is_reserved;
  logic       last_consumed;
  logic       finish;
  logic       issue_fetch;
  logic       landing;
  logic       flit_equal;
  logic       flit_passed;

  assign fire = script_taken && due;
  assign consume = fire || missed;
  assign promote = running && next_valid && (!current_valid || consume);
  assign next_action = read_data[34:32];
  assign next_is_end = next_action == ACTION_END;
  assign next_is_reserved = next_action[2];
  assign last_consumed = consume && current_index == 9'd511;
  assign finish = stop_request || last_consumed || (promote && (next_is_end || next_is_reserved));
  assign issue_fetch = running && !finish && !fetch_exhausted && !window_active && port_idle && (!next_valid || promote);
  assign landing = read_pending;
  assign flit_equal = current_entry[31:0] == flit_count;
  assign flit_passed = current_entry[31:0] < flit_count;

  // window requests, refused while the engine runs
  assign window_error_start = mem_request && !mem_done && !window_active && running;
  assign window_read_start = mem_request && !mem_done && !window_active && !running && port_idle;

  // flit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count <= '0;
    end else if (start) begin
      flit_count <= '0;
    end else if (flit_start) begin
      flit_count <= flit_count + 32'd1;
    end
  end

  // run control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      done_event <= 1'b0;
      error_event <= 1'b0;
      entry_index <= '0;
      missed_count <= '0;
    end else begin
      enable_seen <= script_enable;
      done_event <= 1'b0;
      error_event <= 1'b0;

      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        entry_index <= '0;
        missed_count <= '0;
      end else if (running) begin
        if (missed) begin
          missed_count <= missed_count + 16'd1;
        end

        if (stop_request) begin
          running <= 1'b0;
        end else if (promote && next_is_end) begin
          running <= 1'b0;
          done <= 1'b1;
          done_event <= 1'b1;
          entry_index <= next_index;
        end else if (promote && next_is_reserved) begin
          running <= 1'b0;
          error_event <= 1'b1;
          entry_index <= next_index;
        end else if (promote) begin
          entry_index <= next_index;
        end else if (last_consumed) begin
          running <= 1'b0;
          done <= 1'b1;
          done_event <= 1'b1;
        end
      end
    end
  end

  // fetch and prefetch slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_exhausted <= 1'b0;
      engine_read <= 1'b0;
      next_valid <= 1'b0;
      next_index <= '0;
    end else if (start) begin
      fetch_index <= '0;
      fetch_exhausted <= 1'b0;
      engine_read <= 1'b0;
      next_valid <= 1'b0;
    end else if (!running || finish) begin
      engine_read <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (issue_fetch) begin
        engine_read <= 1'b1;
        next_index <= fetch_index;
        fetch_index <= fetch_index + 9'd1;
        fetch_exhausted <= fetch_index == 9'd511;
      end else if (landing) begin
        engine_read <= 1'b0;
      end

      if (landing && engine_read) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
    end
  end

  // current entry and its flit compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_entry <= '0;
      current_index <= '0;
      due <= 1'b0;
      missed <= 1'b0;
      fired_this_flit <= 1'b0;
    end else begin
      if (flit_start) begin
        fired_this_flit <= 1'b0;
      end else if (fire) begin
        fired_this_flit <= 1'b1;
      end

      if (start || !running || finish) begin
        current_valid <= 1'b0;
        due <= 1'b0;
        missed <= 1'b0;
      end else begin
        if (promote) begin
          current_valid <= 1'b1;
          current_entry <= read_data;
          current_index <= next_index;
        end else if (consume) begin
          current_valid <= 1'b0;
        end

        // Compare against the registered count and mask the cycle after a change, so
        // that a stale result never fires or skips an entry.
        due <= current_valid && !consume && !flit_start && flit_equal && !fired_this_flit;
        missed <= current_valid && !consume && flit_passed;
      end
    end
  end

  // memory port sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      window_active <= 1'b0;
      mem_done <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      read_pending <= (|ram_enable) && !ram_write;
      read_bank <= ram_enable[1];
      ram_enable <= '0;
      ram_write <= 1'b0;

      // issue an engine fetch
      if (issue_fetch) begin
        ram_enable[fetch_index[8]] <= 1'b1;
        ram_addr <= fetch_index[7:0];
      end

      // start a window access with a read of the whole entry
      if (window_error_start) begin
        mem_done <= 1'b1;
        mem_error <= 1'b1;
      end else if (window_read_start) begin
        window_active <= 1'b1;
        ram_enable[mem_addr[9]] <= 1'b1;
        ram_addr <= mem_addr[8:1];
      end

      // finish a window read, or write the merged entry back
      if (window_active && landing) begin
        if (mem_write) begin
          ram_enable[read_bank] <= 1'b1;
          ram_write <= 1'b1;
        end else begin
          window_active <= 1'b0;
          mem_done <= 1'b1;
          mem_error <= 1'b0;
        end
      end

      if (window_active && ram_write) begin
        window_active <= 1'b0;
        mem_done <= 1'b1;
        mem_error <= 1'b0;
      end

      if (!mem_request) begin
        mem_done <= 1'b0;
      end
    end
  end

  // Register the macro output in the cycle after a read only, since rd_out is
  // undefined after a cycle without ce_in.
  always_ff @(posedge clk) begin
    if (landing) begin
      read_data <= read_bank ? ram_rdata_b1 : ram_rdata_b0;
    end
  end

  // The macro has no write mask, so a window write replaces one half of the entry
  // that was just read.
  assign ram_wdata = mem_addr[0] ? {mem_wdata, read_data[31:0]} : {read_data[63:32], mem_wdata};
  assign mem_rdata = mem_addr[0] ? read_data[63:32] : read_data[31:0];

  // bank 0
  d2dx_clock_gate u_gate_b0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[0])
  );

  d2dx_sram_256x64 u_ram_b0 (
    .clk    (ram_clk[0]),
    .enable (ram_enable[0]),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata_b0)
  );

  // bank 1
  d2dx_clock_gate u_gate_b1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[1])
  );

  d2dx_sram_256x64 u_ram_b1 (
    .clk    (ram_clk[1]),
    .enable (ram_enable[1]),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata_b1)
  );

  // outputs
  assign script_due = due;
  assign script_entry = current_entry;
  assign script_fired = fire;
  assign tx_flit_count = flit_count;
  assign status = {missed_count, 5'd0, done, running, entry_index};

  // the engine and the window never share the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_fetch && window_active))
        else $error("script fetch during a window access");
      assert (!(window_read_start && running))
        else $error("script window read while the engine runs");
    end
  end

endmodule
