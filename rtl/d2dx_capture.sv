// Received beat capture

module d2dx_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_enable,
  input  logic [7:0]   trigger_mask,
  input  logic [8:0]   post_count,
  input  logic [255:0] beat,
  input  logic         beat_valid,
  input  logic         beat_flit_start,
  input  logic         crc_error,
  input  logic         nak_scheduled,
  input  logic         nak_received,
  input  logic         replay_start,
  input  logic         script_fired,
  input  logic         software_trigger,
  input  logic         link_event,
  output logic [31:0]  timestamp,
  input  logic         mem_request,
  input  logic [12:0]  mem_addr,
  output logic         mem_done,
  output logic         mem_error,
  output logic [31:0]  mem_rdata,
  output logic [31:0]  status,
  output logic         armed,
  output logic         done_event
);

  // time stamp, held at 0 by the reset and counting from the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // arm on a rise of the enable
  logic enable_seen;
  logic start;

  assign start = capture_enable && !enable_seen;

  // event tag
  logic [7:1] event_now;
  logic [7:1] event_accum;
  logic [7:0] tag;
  logic       write_beat;
  logic       trigger_hit;

  assign event_now = {link_event, software_trigger, script_fired, replay_start, nak_received, nak_scheduled, crc_error};
  assign tag = {event_accum | event_now, beat_flit_start};
  assign write_beat = armed && beat_valid;
  assign trigger_hit = |(tag & trigger_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accum <= '0;
    end else if (start || write_beat) begin
      event_accum <= '0;
    end else begin
      event_accum <= event_accum | event_now;
    end
  end

  // ring, trigger and post count
  logic       triggered;
  logic       done;
  logic [8:0] write_pointer;
  logic [8:0] trigger_entry;
  logic [8:0] post_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      armed <= 1'b0;
      triggered <= 1'b0;
      done <= 1'b0;
      done_event <= 1'b0;
      write_pointer <= '0;
      trigger_entry <= '0;
      post_remaining <= '0;
    end else begin
      enable_seen <= capture_enable;
      done_event <= 1'b0;

      if (start) begin
        armed <= 1'b1;
        triggered <= 1'b0;
        done <= 1'b0;
        write_pointer <= '0;
        trigger_entry <= '0;
        post_remaining <= '0;
      end else if (armed && !capture_enable) begin
        armed <= 1'b0;
      end else if (write_beat) begin
        write_pointer <= write_pointer + 9'd1;

        if (!triggered && trigger_hit) begin
          triggered <= 1'b1;
          trigger_entry <= write_pointer;
          post_remaining <= post_count;
          if (post_count == 9'd0) begin
            armed <= 1'b0;
            done <= 1'b1;
            done_event <= 1'b1;
          end
        end else if (triggered) begin
          post_remaining <= post_remaining - 9'd1;
          if (post_remaining == 9'd1) begin
            armed <= 1'b0;
            done <= 1'b1;
            done_event <= 1'b1;
          end
        end
      end
    end
  end

  // window reads, refused while armed
  logic                 read_active;
  logic                 read_pending;
  logic [17:0]          read_source;
  logic [7:0]           read_addr;
  logic [1:0][3:0]      data_read;
  logic [1:0]           tag_read;
  logic                 window_start;
  logic                 window_word_blank;

  assign window_start = mem_request && !mem_done && !read_active;
  assign window_word_blank = mem_addr[3] && mem_addr[2:0] != 3'd0;

  // one-hot source of the word, data halves 0 to 15 and tags 16 and 17
  // The select is decoded at the request and held one-hot, so the read data
  // from the macros passes one AND-OR level instead of a mux chain behind a
  // heavily loaded bank bit.
  logic [17:0] source_select;

  always_comb begin
    source_select = '0;
    if (mem_addr[3]) begin
      source_select[16 + 32'(mem_addr[12])] = 1'b1;
    end else begin
      source_select[{1'b0, mem_addr[12], mem_addr[2:0]}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pending <= 1'b0;
      read_source <= '0;
      read_addr <= '0;
      data_read <= '0;
      tag_read <= '0;
      mem_done <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      read_pending <= (|data_read) || (|tag_read);
      data_read <= '0;
      tag_read <= '0;

      // open only the macro that holds the word
      if (window_start) begin
        if (armed) begin
          mem_done <= 1'b1;
          mem_error <= 1'b1;
        end else if (window_word_blank) begin
          mem_done <= 1'b1;
          mem_error <= 1'b0;
        end else begin
          read_active <= 1'b1;
          read_source <= source_select;
          read_addr <= mem_addr[11:4];
          data_read[mem_addr[12]][mem_addr[2:1]] <= !mem_addr[3];
          tag_read[mem_addr[12]] <= mem_addr[3];
        end
      end

      if (read_pending) begin
        read_active <= 1'b0;
        mem_done <= 1'b1;
        mem_error <= 1'b0;
      end

      if (!mem_request) begin
        mem_done <= 1'b0;
      end
    end
  end

  // macro ports
  logic [1:0]        write_bank;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_clk;
  logic [7:0]        ram_addr;
  logic [31:0]       tag_wdata;
  logic [1:0][3:0]   data_enable;
  logic [1:0]        tag_enable;
  logic [63:0]       data_rdata [2][4];
  logic [31:0]       tag_rdata [2];

  assign write_bank[0] = write_beat && !write_pointer[8];
  assign write_bank[1] = write_beat && write_pointer[8];
  assign ram_addr = armed ? write_pointer[7:0] : read_addr;
  assign tag_wdata = {tag, timestamp[23:0]};

  for (genvar b = 0; b < 2; b++) begin : gen_bank_enable
    assign data_enable[b] = {4{write_bank[b]}} | data_read[b];
    assign tag_enable[b] = write_bank[b] || tag_read[b];
    assign bank_enable[b] = (|data_enable[b]) || tag_enable[b];
  end

  // Register the selected word in the cycle after the read only, since rd_out is
  // undefined after a cycle without ce_in.
  logic [31:0] read_words [18];
  logic [31:0] selected_word;

  for (genvar b = 0; b < 2; b++) begin : gen_read_bank
    for (genvar w = 0; w < 4; w++) begin : gen_read_word
      assign read_words[8*b + 2*w] = data_rdata[b][w][31:0];
      assign read_words[8*b + 2*w + 1] = data_rdata[b][w][63:32];
    end
    assign read_words[16 + b] = tag_rdata[b];
  end

  always_comb begin
    selected_word = '0;
    for (int source = 0; source < 18; source++) begin
      selected_word = selected_word | (read_words[source] & {32{read_source[source]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else if (window_start && !armed && window_word_blank) begin
      mem_rdata <= '0;
    end else if (read_pending) begin
      mem_rdata <= selected_word;
    end
  end

  // bank 0
  d2dx_clock_gate u_gate_b0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[0])
  );

  d2dx_sram_256x64 u_data_b0_w0 (
    .clk    (bank_clk[0]),
    .enable (data_enable[0][0]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[63:0]),
    .rdata  (data_rdata[0][0])
  );

  d2dx_sram_256x64 u_data_b0_w1 (
    .clk    (bank_clk[0]),
    .enable (data_enable[0][1]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[127:64]),
    .rdata  (data_rdata[0][1])
  );

  d2dx_sram_256x64 u_data_b0_w2 (
    .clk    (bank_clk[0]),
    .enable (data_enable[0][2]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[191:128]),
    .rdata  (data_rdata[0][2])
  );

  d2dx_sram_256x64 u_data_b0_w3 (
    .clk    (bank_clk[0]),
    .enable (data_enable[0][3]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[255:192]),
    .rdata  (data_rdata[0][3])
  );

  d2dx_sram_256x32 u_tag_b0 (
    .clk    (bank_clk[0]),
    .enable (tag_enable[0]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata[0])
  );

  // bank 1
  d2dx_clock_gate u_gate_b1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[1])
  );

  d2dx_sram_256x64 u_data_b1_w0 (
    .clk    (bank_clk[1]),
    .enable (data_enable[1][0]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[63:0]),
    .rdata  (data_rdata[1][0])
  );

  d2dx_sram_256x64 u_data_b1_w1 (
    .clk    (bank_clk[1]),
    .enable (data_enable[1][1]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[127:64]),
    .rdata  (data_rdata[1][1])
  );

  d2dx_sram_256x64 u_data_b1_w2 (
    .clk    (bank_clk[1]),
    .enable (data_enable[1][2]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[191:128]),
    .rdata  (data_rdata[1][2])
  );

  d2dx_sram_256x64 u_data_b1_w3 (
    .clk    (bank_clk[1]),
    .enable (data_enable[1][3]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (beat[255:192]),
    .rdata  (data_rdata[1][3])
  );

  d2dx_sram_256x32 u_tag_b1 (
    .clk    (bank_clk[1]),
    .enable (tag_enable[1]),
    .write  (write_beat),
    .addr   (ram_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata[1])
  );

  // status
  assign status = {7'd0, write_pointer, 3'd0, trigger_entry, 1'b0, done, triggered, armed};

  // window reads never meet a beat write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_beat && ((|data_read) || (|tag_read))))
        else $error("capture window read while armed");
    end
  end

endmodule
