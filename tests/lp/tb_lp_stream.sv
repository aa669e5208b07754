// Stream ports of the gated-clock level: frames after idle gaps, results held across the output unit going idle
`timescale 1ns/1ps

module tb_lp_stream;

  localparam real CORE_HALF_NS = 0.476;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam int  CORE_RESET_CYCLES = 10;
  localparam int  FABRIC_RESET_CYCLES = 11;
  localparam int  FRAMES = 4;
  localparam int  FRAME_WORDS = 192;
  localparam int  MAX_RECORDS = 4096;
  localparam int  HOLD_NEXT_CYCLES = 3000;
  localparam int  HOLD_IDLE_CYCLES = 1000;

  // Case records are {first beat, present, tlast, data}.
  localparam int RECORD_LAST = 64;
  localparam int RECORD_PRESENT = 65;
  localparam int RECORD_FIRST = 66;

  // idle cycles before each frame's first beat, counted from the end of the one before
  int gaps[FRAMES] = '{400, 300, 3000, 600};

  // clocks and resets
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   fabric_rst_n = 1'b0;
  longint cycle = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // design under test, with the register port idle
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  jade dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // errors
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Cases: the model's input frames and their results under CONFIG's reset
  // value, the first configuration of the cases.
  logic [67:0] input_records [MAX_RECORDS];
  logic [67:0] output_records [MAX_RECORDS];
  logic [67:0] configs [8];
  logic [64:0] expected [$];
  string       cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases folder");
    end
    $readmemh({cases, "/traffic.in.hex"}, input_records);
    $readmemh({cases, "/traffic.out.hex"}, output_records);
    $readmemh({cases, "/configs.hex"}, configs);
    if (configs[0][26:0] !== {16'h0100, 8'h20, 3'd4}) begin
      $fatal(1, "the first configuration of the cases is not CONFIG's reset value");
    end
    for (int i = 0, frame = -1; i < MAX_RECORDS && output_records[i][RECORD_PRESENT] === 1'b1; i++) begin
      if (output_records[i][RECORD_FIRST]) begin
        frame++;
      end
      if (frame < FRAMES) begin
        expected.push_back(output_records[i][64:0]);
      end
    end
    for (int i = 0; i < FRAMES * FRAME_WORDS; i++) begin
      if (input_records[i][RECORD_PRESENT] !== 1'b1
          || input_records[i][RECORD_FIRST] !== (i % FRAME_WORDS == 0)
          || input_records[i][RECORD_LAST] !== (i % FRAME_WORDS == FRAME_WORDS - 1)) begin
        $fatal(1, "traffic.in.hex record %0d is not in a frame of %0d words", i, FRAME_WORDS);
      end
    end
    $display("%0d input frames, %0d result words expected", FRAMES, expected.size());
  end

  // Source: each frame's first beat comes after its idle gap, in the first
  // cycle that s_axis_tready is high, and the rest follow at full rate.
  int beats_taken = 0;
  int first_beat_waits[FRAMES];

  initial begin : source
    int index;
    wait (core_rst_n);
    @(posedge core_clk);
    index = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      repeat (gaps[frame]) @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      first_beat_waits[frame] = 0;
      while (s_axis_tready !== 1'b1) begin
        first_beat_waits[frame]++;
        @(posedge core_clk);
        #(DRIVE_DELAY_NS);
      end
      $display("frame %0d: first beat offered at cycle %0d after %0d idle cycles and %0d more with s_axis_tready low",
               frame, cycle, gaps[frame], first_beat_waits[frame]);
      for (int beat = 0; beat < FRAME_WORDS; beat++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = input_records[index][63:0];
        s_axis_tlast  = input_records[index][RECORD_LAST];
        @(posedge core_clk);
        while (s_axis_tready !== 1'b1) begin
          if (beat == 0) begin
            fail($sformatf("frame %0d: first beat not taken in the cycle it was offered", frame));
          end
          @(posedge core_clk);
        end
        beats_taken++;
        index++;
        #(DRIVE_DELAY_NS);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
      s_axis_tdata  = '0;
    end
  end

  // The output unit is idle with no matrix to fetch, none in the solve and
  // none waiting for the frame buffer.
  logic out_idle;

  assign out_idle = dut.u_out.phase == 2'd0 && dut.u_out.eng_done == '0 && !dut.u_out.loaded;

  // Sink: ready except for four holds. Hold 0 keeps the first word of
  // result 0 waiting 200 cycles. Hold 1 keeps the last word of result 1
  // waiting while the unit solves the next matrix. Hold 2 starts when the
  // result before the last has left, and lasts while the unit finishes the
  // last result and until it has been idle for HOLD_IDLE_CYCLES with that
  // result's first word offered. Hold 3 then keeps the last word of that
  // result waiting 500 cycles more.
  int     received = 0;
  int     frames_received = 0;
  int     stall_cycles = 0;
  int     holds_done = 0;
  bit     holding = 1'b0;
  longint hold_start = 0;
  int     busy_in_hold = 0;
  int     idle_in_hold = 0;
  int     offered_in_hold = 0;

  always @(posedge core_clk) begin : sink
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (received >= expected.size()) begin
        fail($sformatf("extra result word %h last %b", m_axis_tdata, m_axis_tlast));
      end else if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
        fail($sformatf("result word %0d (frame %0d): got %h last %b, expected %h last %b", received,
                       frames_received, m_axis_tdata, m_axis_tlast, expected[received][63:0],
                       expected[received][64]));
      end
      received++;
      if (m_axis_tlast === 1'b1) begin
        frames_received++;
      end
    end
    if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
      stall_cycles++;
    end
    if (holding) begin
      if (out_idle) begin
        idle_in_hold++;
      end else begin
        busy_in_hold++;
        idle_in_hold = 0;
      end
      if (m_axis_tvalid === 1'b1) begin
        offered_in_hold++;
      end
    end
  end

  always @(posedge core_clk) begin : sink_drive
    #(DRIVE_DELAY_NS);
    if (!holding) begin
      case (holds_done)
        0: holding = m_axis_tvalid === 1'b1 && received == 0;
        1: holding = m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && frames_received == 1;
        2: holding = frames_received == FRAMES - 1;
        3: holding = m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && frames_received == FRAMES - 1;
        default: holding = 1'b0;
      endcase
      if (holding) begin
        hold_start = cycle;
        busy_in_hold = 0;
        idle_in_hold = 0;
        offered_in_hold = 0;
        $display("hold %0d: from cycle %0d at result word %0d, the output unit %s", holds_done, cycle, received,
                 out_idle ? "idle" : "busy");
      end
    end else begin
      case (holds_done)
        0: holding = cycle - hold_start < 200;
        1: holding = cycle - hold_start < HOLD_NEXT_CYCLES;
        2: holding = busy_in_hold == 0 || idle_in_hold < HOLD_IDLE_CYCLES;
        default: holding = cycle - hold_start < 500;
      endcase
      if (!holding && holds_done == 2 && offered_in_hold == 0) begin
        fail("hold 2 ended with no word offered");
      end
      if (!holding) begin
        $display("hold %0d: released at cycle %0d, %0d cycles busy, then %0d idle, a word offered in %0d", holds_done,
                 cycle, busy_in_hold, idle_in_hold, offered_in_hold);
        holds_done++;
      end
    end
    m_axis_tready = !holding && core_rst_n;
  end

  // An offered word holds until it is taken.
  logic [64:0] offered;
  bit          offered_valid = 1'b0;

  always @(posedge core_clk) begin : hold_check
    if (core_rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("unknown s_axis_tready or m_axis_tvalid");
      end
      if (offered_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== offered)) begin
        fail("an offered result word changed or left before it was taken");
      end
      offered_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      offered = {m_axis_tlast, m_axis_tdata};
    end
  end

  // run
  initial begin : main
    fork
      begin
        #(CORE_RESET_CYCLES * 2.0 * CORE_HALF_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(0.3 + FABRIC_RESET_CYCLES * 2.0 * FABRIC_HALF_NS);
        fabric_rst_n = 1'b1;
      end
    join
    wait (beats_taken == FRAMES * FRAME_WORDS && received >= expected.size());
    repeat (500) @(posedge core_clk);

    $display("FIGURE beats_taken %0d", beats_taken);
    $display("FIGURE result_words %0d of %0d", received, expected.size());
    $display("FIGURE first_beat_waits %0d %0d %0d %0d", first_beat_waits[0], first_beat_waits[1],
             first_beat_waits[2], first_beat_waits[3]);
    $display("COVER result_stall_cycles %0d", stall_cycles);
    if (holds_done != 4) begin
      fail($sformatf("%0d of the 4 result holds were made", holds_done));
    end
    if (received != expected.size() || frames_received != FRAMES) begin
      fail($sformatf("%0d result words in %0d frames, expected %0d in %0d", received, frames_received,
                     expected.size(), FRAMES));
    end
    if (errors == 0) begin
      $display("PASS %0d frames taken whole, %0d result words each delivered once", FRAMES, received);
    end else begin
      $error("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #60000;
    $error("FAIL time-out with %0d beats taken and %0d of %0d result words", beats_taken, received,
           expected.size());
    $finish;
  end

endmodule
