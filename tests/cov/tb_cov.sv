// Unit bench of the stream input, input buffers, covariance unit and banks
`timescale 1ns/1ps

module tb_cov;

  localparam int NUM_ENGINES = 2;
  localparam int TAG_BITS = 35;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_LINES = 1 + 16 * 79;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // design under test
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        cfg_valid;
  logic [26:0] cfg_word;
  logic        ev_frame_in;
  logic        ev_frame_bad;

  logic [1:0]               inbuf_wr_en;
  logic [7:0]               inbuf_wr_addr;
  logic [63:0]              inbuf_wr_data;
  logic [1:0]               inbuf_rd_en;
  logic [7:0]               inbuf_rd_addr;
  logic [1:0][63:0]         inbuf_rd_data;
  logic [1:0]               buf_full;
  logic [1:0][TAG_BITS-1:0] buf_tag;
  logic [1:0]               buf_release;

  logic [7:0]       bank_rd_en;
  logic [7:0][4:0]  bank_rd_addr;
  logic [7:0][45:0] bank_rd_data;
  logic [7:0]       bank_wr_en;
  logic [7:0][4:0]  bank_wr_addr;
  logic [7:0][45:0] bank_wr_data;

  logic [NUM_ENGINES-1:0] eng_idle;
  logic                   load_valid;
  logic [1:0]             load_sel;
  logic [6:0]             load_addr;
  logic [17:0]            load_data;
  logic                   load_last;
  logic [5:0]             load_exp;
  logic [TAG_BITS-1:0]    load_tag;

  jade_stream_in #(
    .TAG_BITS (TAG_BITS)
  ) u_stream_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .cfg_valid         (cfg_valid),
    .cfg_max_paths     (cfg_word[2:0]),
    .cfg_rel_threshold (cfg_word[10:3]),
    .cfg_abs_floor     (cfg_word[26:11]),
    .wr_en             (inbuf_wr_en),
    .wr_addr           (inbuf_wr_addr),
    .wr_data           (inbuf_wr_data),
    .buf_full          (buf_full),
    .buf_tag           (buf_tag),
    .buf_release       (buf_release),
    .ev_frame_in       (ev_frame_in),
    .ev_frame_bad      (ev_frame_bad)
  );

  for (genvar b = 0; b < 2; b++) begin : inbufs
    jade_inbuf u_inbuf (
      .clk     (clk),
      .wr_en   (inbuf_wr_en[b]),
      .wr_addr (inbuf_wr_addr),
      .wr_data (inbuf_wr_data),
      .rd_en   (inbuf_rd_en[b]),
      .rd_addr (inbuf_rd_addr),
      .rd_data (inbuf_rd_data[b])
    );
  end

  jade_cov #(
    .NUM_ENGINES (NUM_ENGINES),
    .TAG_BITS    (TAG_BITS)
  ) u_cov (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .buf_full      (buf_full),
    .buf_tag       (buf_tag),
    .buf_release   (buf_release),
    .inbuf_rd_en   (inbuf_rd_en),
    .inbuf_rd_addr (inbuf_rd_addr),
    .inbuf_rd_data (inbuf_rd_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .eng_idle      (eng_idle),
    .load_valid    (load_valid),
    .load_sel      (load_sel),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_last     (load_last),
    .load_exp      (load_exp),
    .load_tag      (load_tag)
  );

  for (genvar b = 0; b < 8; b++) begin : banks
    jade_bank u_bank (
      .clk     (clk),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data[b]),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data[b])
    );
  end

  // case files
  logic [107:0] stim [MAX_BEATS];
  logic [63:0]  expect_line [MAX_LINES];
  int           beats;
  int           loads_expected;
  int           engine_hold;
  string        folder;
  int           errors = 0;
  longint       cycle = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("beats=%d", beats) || !$value$plusargs("loads=%d", loads_expected)
        || !$value$plusargs("engine_hold=%d", engine_hold)) begin
      $fatal(1, "missing +beats, +loads or +engine_hold");
    end
    if (!$value$plusargs("reset_delay=%d", reset_delay)) begin
      reset_delay = 0;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_line);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stream driver
  int  beat_index = 0;
  int  idle_left = 0;
  int  loads_seen = 0;
  int  reset_delay = 0;
  int  resets_in_load = 0;
  int  resets_in_accumulation = 0;
  bit  reset_request = 1'b0;
  bit  started = 1'b0;

  function automatic logic [3:0] beat_flags(input int index);
    return stim[index][79:76];
  endfunction

  function automatic int beat_gap(input int index);
    return int'(stim[index][75:68]);
  endfunction

  task automatic present(input int index);
    cfg_word      <= stim[index][106:80];
    s_axis_tdata  <= stim[index][63:0];
    s_axis_tlast  <= stim[index][64];
    s_axis_tvalid <= 1'b1;
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    cfg_valid     = 1'b0;
    cfg_word      = '0;
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    // a word offered before the configuration arrives must wait
    @(posedge clk);
    present(0);
    repeat (6) @(posedge clk);
    cfg_valid <= 1'b1;
    started <= 1'b1;
  end

  // One beat is offered at a time; after it is taken, the next one waits for
  // its idle cycles, its load count or its reset.
  always @(posedge clk) begin
    if (started && rst_n && !reset_request) begin
      if (s_axis_tvalid && s_axis_tready) begin
        beat_index <= beat_index + 1;
        if (beat_index + 1 < beats && beat_flags(beat_index + 1) == 4'd0
            && beat_gap(beat_index + 1) == 0) begin
          present(beat_index + 1);
        end else begin
          s_axis_tvalid <= 1'b0;
          idle_left     <= beat_index + 1 < beats ? beat_gap(beat_index + 1) : 0;
        end
      end else if (!s_axis_tvalid && beat_index < beats && beat_index > 0) begin
        if (beat_flags(beat_index)[0]) begin
          if (loads_seen >= beat_gap(beat_index)) begin
            if (beat_flags(beat_index)[1]) begin
              reset_request <= 1'b1;
            end else begin
              present(beat_index);
            end
          end
        end else if (idle_left > 0) begin
          idle_left <= idle_left - 1;
        end else begin
          present(beat_index);
        end
      end
    end
  end

  // The reset falls between edges with the next beat offered, and no transfer
  // may complete until it is released and the configuration is sent again.
  initial begin
    forever begin
      @(posedge clk);
      if (reset_request) begin
        repeat (reset_delay) @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        present(beat_index);
        cfg_valid <= 1'b0;
        if (u_cov.load_busy) begin
          resets_in_load++;
        end
        if (u_cov.issue_valid) begin
          resets_in_accumulation++;
        end
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        cfg_valid <= 1'b1;
        reset_request = 1'b0;
      end
    end
  end

  // engine stand-ins
  int               hold_left [NUM_ENGINES];
  logic [17:0]      received [NUM_ENGINES][78];
  bit [77:0]        received_mask [NUM_ENGINES];
  longint           last_load_cycle = 0;
  longint           first_load_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        eng_idle[e]      <= 1'b1;
        hold_left[e]     <= 0;
        received_mask[e] <= '0;
      end
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!eng_idle[e] && hold_left[e] > 0) begin
          hold_left[e] <= hold_left[e] - 1;
        end else if (!eng_idle[e]) begin
          eng_idle[e] <= 1'b1;
        end
      end
      if (load_valid) begin
        check_load_word();
      end
    end
  end

  task automatic check_load_word();
    int e;
    int line;
    logic [63:0] header;
    e = int'(load_sel);
    if (e >= NUM_ENGINES || !(eng_idle[e] || received_mask[e] != '0)) begin
      $error("load word to engine %0d, which is neither idle nor loading", e);
      errors++;
      return;
    end
    // like the engine, the stand-in is busy from the first load word
    eng_idle[e] <= 1'b0;
    hold_left[e] <= engine_hold;
    if (received_mask[e][load_addr]) begin
      $error("word %0d loaded twice", load_addr);
      errors++;
    end
    received[e][load_addr] = load_data;
    received_mask[e][load_addr] = 1'b1;
    if (!load_last) begin
      return;
    end

    // compare a finished load with the model
    line = 1 + loads_seen * 79;
    header = expect_line[line];
    if (loads_seen >= loads_expected) begin
      $error("unexpected load %0d", loads_seen);
      errors++;
    end else begin
      if (int'(header[49:48]) != e) begin
        $error("load %0d went to engine %0d, expected %0d", loads_seen, e, header[49:48]);
        errors++;
      end
      if (load_exp != header[45:40]) begin
        $error("load %0d exponent %0d, expected %0d", loads_seen, $signed(load_exp), $signed(header[45:40]));
        errors++;
      end
      if (load_tag != header[34:0]) begin
        $error("load %0d tag %h, expected %h", loads_seen, load_tag, header[34:0]);
        errors++;
      end
      if (received_mask[e] != {78{1'b1}}) begin
        $error("load %0d is missing words", loads_seen);
        errors++;
      end
      for (int w = 0; w < 78; w++) begin
        if (received[e][w] != expect_line[line + 1 + w][17:0]) begin
          $error("load %0d word %0d is %0d, expected %0d", loads_seen, w, $signed(received[e][w]),
                 $signed(expect_line[line + 1 + w][17:0]));
          errors++;
        end
      end
    end
    $display("load %0d to engine %0d at cycle %0d, exponent %0d", loads_seen, e, cycle, $signed(load_exp));
    if (loads_seen > 0) begin
      $display("  %0d cycles after the previous load", cycle - last_load_cycle);
    end else begin
      first_load_cycle = cycle;
    end
    last_load_cycle = cycle;
    loads_seen++;
    received_mask[e] = '0;
  endtask

  // stream checks
  int frames_in = 0;
  int frames_bad = 0;
  longint frame_in_cycle [2];

  always @(posedge clk) begin
    if (!rst_n && s_axis_tready) begin
      $error("s_axis_tready high in reset");
      errors++;
    end
    if (rst_n && !cfg_valid && s_axis_tvalid && s_axis_tready && !reset_request) begin
      $error("word accepted without a configuration");
      errors++;
    end
    if (ev_frame_in) begin
      $display("frame %0d in at cycle %0d", frames_in, cycle);
      if (frames_in < 2) begin
        frame_in_cycle[frames_in] = cycle;
      end
      frames_in++;
    end
    if (ev_frame_bad) begin
      frames_bad++;
    end
  end

  // conditions that the cases must reach
  int stream_stall_cycles = 0;
  int slot_wait_cycles = 0;
  int engine_wait_cycles = 0;
  int rounding_ties = 0;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && !s_axis_tready && cfg_valid) begin
      stream_stall_cycles++;
    end
    if (rst_n && u_cov.staged && u_cov.staged_first && u_cov.slot_busy_any[u_cov.next_slot]) begin
      slot_wait_cycles++;
    end
    if (rst_n && u_cov.slot_ready_any[u_cov.load_slot] && !u_cov.engine_idle[u_cov.engine]) begin
      engine_wait_cycles++;
    end
    if (rst_n && u_cov.u_load.quotient_valid && u_cov.u_load.round_bit && !u_cov.u_load.sticky) begin
      rounding_ties++;
    end
  end

  // A ready slot with its engine idle waits only for the snapshot in issue.
  int load_wait = 0;

  always @(posedge clk) begin
    if (rst_n && u_cov.load_pending && !u_cov.load_start) begin
      load_wait <= load_wait + 1;
      if (load_wait == 12) begin
        $error("a load has waited 12 cycles for a snapshot boundary");
        errors++;
      end
    end else begin
      load_wait <= 0;
    end
  end

  // end of the run
  initial begin
    wait (loads_seen == loads_expected && beat_index == beats);
    repeat (400) @(posedge clk);
    if (frames_in != int'(expect_line[0][63:32]) || frames_bad != int'(expect_line[0][31:0])) begin
      $error("%0d good and %0d bad frames, expected %0d and %0d", frames_in, frames_bad,
             expect_line[0][63:32], expect_line[0][31:0]);
      errors++;
    end
    if (frames_in > 1) begin
      $display("FIGURE stream_frame_cycles %0d", frame_in_cycle[1] - frame_in_cycle[0]);
    end
    if (loads_seen > 0) begin
      $display("FIGURE cov_first_frame_cycles %0d", first_load_cycle - frame_in_cycle[0]);
    end
    if (loads_seen > 1) begin
      $display("FIGURE cov_load_interval_cycles %0d",
               (last_load_cycle - first_load_cycle) / (loads_seen - 1));
    end
    $display("COVER stream_stall_cycles %0d", stream_stall_cycles);
    $display("COVER slot_wait_cycles %0d", slot_wait_cycles);
    $display("COVER engine_wait_cycles %0d", engine_wait_cycles);
    $display("COVER rounding_ties %0d", rounding_ties);
    $display("COVER resets_in_load %0d", resets_in_load);
    $display("COVER resets_in_accumulation %0d", resets_in_accumulation);
    if (errors == 0) begin
      $display("PASS %0d loads bit-exact", loads_seen);
    end else begin
      $error("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("FAIL time-out with %0d of %0d loads and %0d of %0d beats", loads_seen, loads_expected,
           beat_index, beats);
    $finish;
  end

endmodule
