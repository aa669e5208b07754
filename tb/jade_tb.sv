// Top-level testbench of the block, one run for each +test=NAME
`timescale 1ns/1ps

module jade_tb;
  import jade_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_half_ns = CORE_PERIOD_NS / 2.0;
  real fabric_half_ns = FABRIC_PERIOD_NS / 2.0;
  longint unsigned core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ports
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        test_mode = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire  [15:0] scan_out;

  // The bench plays the interconnect and a second subordinate, so hready
  // follows the subordinate of the data phase and is high with none open.
  logic dut_data_phase = 1'b0;
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = dut_data_phase ? ahb_hreadyout : other_data_phase ? other_ready : 1'b1;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // protocol checkers
  int unsigned     s_axis_errors;
  longint unsigned s_axis_transfers;
  int unsigned     m_axis_errors;
  longint unsigned m_axis_transfers;
  int unsigned     ahb_errors;
  int unsigned     ahb_error_responses;
  int unsigned     ahb_wait_cycles;

  jade_tb_axis_checker s_axis_check (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .block_drives_valid (1'b0),
    .tvalid             (s_axis_tvalid),
    .tready             (s_axis_tready),
    .tdata              (s_axis_tdata),
    .tlast              (s_axis_tlast),
    .errors             (s_axis_errors),
    .transfers          (s_axis_transfers)
  );

  jade_tb_axis_checker m_axis_check (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .block_drives_valid (1'b1),
    .tvalid             (m_axis_tvalid),
    .tready             (m_axis_tready),
    .tdata              (m_axis_tdata),
    .tlast              (m_axis_tlast),
    .errors             (m_axis_errors),
    .transfers          (m_axis_transfers)
  );

  jade_tb_ahb_checker ahb_check (
    .hclk            (fabric_clk),
    .hresetn         (fabric_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hrdata          (ahb_hrdata),
    .hresp           (ahb_hresp),
    .irq             (irq),
    .errors          (ahb_errors),
    .error_responses (ahb_error_responses),
    .wait_cycles     (ahb_wait_cycles)
  );

  // errors
  int unsigned errors = 0;
  string test_name;
  string case_dir = "tests/cases/";

  task automatic fail(string text);
    errors++;
    if (errors <= 50)
      $display("ERROR %0t %s: %s", $realtime, test_name, text);
  endtask

  // stream source
  record_t         source_queue[$];
  int              source_valid_percent = 100;
  longint unsigned beats_accepted = 0;
  logic            next_valid = 1'b0;
  logic [63:0]     next_data = '0;
  logic            next_last = 1'b0;

  // Both streams are sampled at the rising edge and driven a little after
  // it, as the register port is, so no process order at the edge matters.
  localparam real DRIVE_DELAY_NS = 0.05;

  always @(posedge core_clk) begin : source
    logic taken;
    taken = s_axis_tvalid && s_axis_tready === 1'b1;
    if (taken) begin
      beats_accepted++;
      if (source_queue.size() > 0)
        void'(source_queue.pop_front());
    end
    if (!s_axis_tvalid || taken) begin
      next_valid = source_queue.size() > 0 && $urandom_range(99) < source_valid_percent;
      if (next_valid) begin
        next_data = source_queue[0][63:0];
        next_last = source_queue[0][RECORD_LAST];
      end
    end
  end

  always @(posedge core_clk) begin : source_drive
    #(DRIVE_DELAY_NS);
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tlast = next_last;
  end

  // Lowers tvalid at once. Call it only while core_rst_n is low.
  task automatic source_stop();
    next_valid = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  // Drops the rest of the frame in progress, as an upstream unit would after
  // a core reset.
  task automatic source_flush_frame();
    while (source_queue.size() > 0 && !source_queue[0][RECORD_FIRST])
      void'(source_queue.pop_front());
    source_stop();
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || s_axis_tvalid)
      @(posedge core_clk);
  endtask

  // result sink and scoreboard
  int              sink_ready_percent = 100;
  record_t         received[$];
  record_t         expected_words[$];
  int              expected_start[$];
  int              expected_length[$];
  int              expected_choices[$];
  longint unsigned header_cycles[$];
  int              frames_checked = 0;
  record_t         previous_word = '0;
  int              sink_stalls = 0;
  logic            next_ready = 1'b0;
  int              paths_seen[5] = '{0, 0, 0, 0, 0};
  int              choice_hits[3] = '{0, 0, 0};

  always @(posedge core_clk) begin : sink
    if (m_axis_tvalid === 1'b1 && !m_axis_tready)
      sink_stalls++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (received.size() == 0)
        header_cycles.push_back(core_cycle);
      received.push_back({2'b00, 1'b1, m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast)
        check_frame();
      else if (received.size() > MAX_RESULT_WORDS)
        check_frame();
    end
    next_ready = $urandom_range(99) < sink_ready_percent;
  end

  always @(posedge core_clk) begin : sink_drive
    #(DRIVE_DELAY_NS);
    m_axis_tready = next_ready;
  end

  // A frame in progress is cut short by a core reset, so the bench drops it
  // together with every expected frame.
  task automatic sink_flush();
    received.delete();
    expected_start.delete();
    expected_length.delete();
    expected_choices.delete();
  endtask

  function automatic bit same_frame(int start, int length);
    if (length != received.size())
      return 1'b0;
    for (int i = 0; i < length; i++)
      if (received[i][64:0] !== expected_words[start + i][64:0])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_frame();
    int  starts[3];
    int  lengths[3];
    int  choices;
    bit  match;

    if (expected_choices.size() == 0) begin
      fail($sformatf("unexpected result frame, header %h", received[0][63:0]));
      received.delete();
      return;
    end

    choices = expected_choices.pop_front();
    match = 1'b0;
    for (int c = 0; c < choices; c++) begin
      starts[c] = expected_start.pop_front();
      lengths[c] = expected_length.pop_front();
      if (!match && same_frame(starts[c], lengths[c])) begin
        match = 1'b1;
        paths_seen[lengths[c] - 1]++;
        choice_hits[c]++;
      end
    end
    if (!match) begin
      if (choices > 1)
        fail($sformatf("result frame %0d matches none of its %0d expected forms", frames_checked, choices));
      report_mismatch(starts[0], lengths[0]);
    end
    frames_checked++;
    previous_word = received[received.size() - 1];
    received.delete();
  endtask

  task automatic report_mismatch(int start, int length);
    string diagnosis;
    diagnosis = "wrong word";
    for (int i = 0; i < received.size(); i++) begin
      if (i >= length || received[i][64:0] !== expected_words[start + i][64:0]) begin
        if (received[i][64:0] === (i > 0 ? received[i - 1][64:0] : previous_word[64:0]))
          diagnosis = "repeated word";
        else if (start + i + 1 < expected_words.size()
                 && received[i][63:0] === expected_words[start + i + 1][63:0])
          diagnosis = "lost word";
        else if (i >= length)
          diagnosis = "extra word";
        fail($sformatf("result frame %0d, word %0d: %s, got %h last %b, expected %h last %b",
                       frames_checked, i, diagnosis, received[i][63:0], received[i][RECORD_LAST],
                       i < length ? expected_words[start + i][63:0] : 64'h0,
                       i < length ? expected_words[start + i][RECORD_LAST] : 1'b0));
        return;
      end
    end
    fail($sformatf("result frame %0d: %0d words, expected %0d", frames_checked, received.size(), length));
  endtask

  task automatic wait_results();
    while (expected_choices.size() > 0 || received.size() > 0)
      @(posedge core_clk);
  endtask

  // case files
  record_t case_records[MAX_RECORDS];
  int      case_frames[$];

  task automatic load_case(string name);
    for (int i = 0; i < MAX_RECORDS; i++)
      case_records[i] = '0;
    $readmemh({case_dir, name, ".hex"}, case_records);
    case_frames.delete();
    for (int i = 0; i < MAX_RECORDS && case_records[i][RECORD_PRESENT] === 1'b1; i++)
      if (i == 0 || case_records[i][RECORD_FIRST] === 1'b1)
        case_frames.push_back(i);
    case_frames.push_back(record_end());
    if (case_frames.size() < 2)
      fail($sformatf("case file %s%s.hex is empty or missing", case_dir, name));
  endtask

  function automatic int record_end();
    int i;
    for (i = 0; i < MAX_RECORDS; i++)
      if (case_records[i][RECORD_PRESENT] !== 1'b1)
        break;
    return i;
  endfunction

  function automatic int case_frame_count();
    return case_frames.size() - 1;
  endfunction

  // Beats of frames first to first + count - 1 of a case's input.
  task automatic send_frames(string name, int first = 0, int count = -1);
    load_case({name, ".in"});
    if (count < 0)
      count = case_frame_count() - first;
    for (int f = first; f < first + count && f < case_frame_count(); f++)
      for (int i = case_frames[f]; i < case_frames[f + 1]; i++)
        source_queue.push_back(case_records[i]);
  endtask

  // Stores the result frames of a case's output, each with up to three
  // alternatives (name, then name_b and name_c); seq < 0 keeps the file's
  // sequence numbers.
  task automatic expect_frames(string name, int first = 0, int count = -1, int seq = -1,
                               string name_b = "", string name_c = "");
    string names[3];
    int    choices;
    int    limit;

    names[0] = name;
    names[1] = name_b;
    names[2] = name_c;
    choices = name_c != "" ? 3 : name_b != "" ? 2 : 1;
    load_case({name, ".out"});
    limit = case_frame_count();
    if (count < 0)
      count = limit - first;
    for (int c = 0; c < choices; c++) begin
      load_case({names[c], ".out"});
      if (case_frame_count() < first + count) begin
        fail($sformatf("case %s has %0d result frames, %0d wanted", names[c], case_frame_count(), first + count));
        return;
      end
    end
    for (int f = first; f < first + count; f++)
      expected_choices.push_back(choices);
    // expected_start and expected_length hold the choices of each frame in turn
    for (int f = first; f < first + count; f++) begin
      for (int c = 0; c < choices; c++) begin
        load_case({names[c], ".out"});
        expected_start.push_back(expected_words.size());
        expected_length.push_back(case_frames[f + 1] - case_frames[f]);
        for (int i = case_frames[f]; i < case_frames[f + 1]; i++) begin
          record_t word;
          word = case_records[i];
          if (i == case_frames[f] && seq >= 0)
            word[HEADER_SEQ_LSB +: HEADER_SEQ_BITS] = HEADER_SEQ_BITS'(seq + f - first);
          expected_words.push_back(word);
        end
      end
    end
  endtask

  // configurations, as records whose low bits are a config_t
  config_t configs[0:7];

  task automatic load_configs();
    load_case("configs");
    for (int i = 0; i < 8; i++)
      configs[i] = case_records[i][$bits(config_t) - 1:0];
    if (record_end() < 3)
      fail("configs.hex holds fewer than three configurations");
  endtask

  // AHB-Lite manager
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct packed {
    logic        resp;
    logic [31:0] rdata;
    logic [7:0]  waits;
  } ahb_response_t;

  ahb_request_t  ahb_requests[$];
  ahb_response_t ahb_responses[$];
  int            other_waits = 0;
  bit            cancel_on_error = 1'b0;
  bit            ahb_busy = 1'b0;

  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;
  event        ahb_address_taken;

  always @(posedge fabric_clk) begin : ahb_sample
    sampled_ready <= ahb_hready;
    sampled_resp <= ahb_hresp;
    sampled_rdata <= ahb_hrdata;
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // Runs the queued requests back to back, each address phase overlapping
  // the data phase before it, and queues one response for each. With
  // cancel_on_error the address phase waiting behind the first cycle of an
  // error response is dropped and gets no response.
  task automatic ahb_run(bit immediate = 1'b0);
    ahb_request_t address;
    ahb_request_t data;
    bit           address_open;
    bit           data_open;
    int           waits;
    int           other_countdown;

    address_open = 1'b0;
    data_open = 1'b0;
    waits = 0;
    other_countdown = 0;
    if (!immediate)
      fabric_step();
    forever begin
      if (!address_open && ahb_requests.size() > 0) begin
        address = ahb_requests.pop_front();
        address_open = 1'b1;
        ahb_hsel = address.sel;
        ahb_htrans = address.trans;
        ahb_hwrite = address.write;
        ahb_hsize = address.size;
        ahb_haddr = address.addr;
      end else if (!address_open) begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      if (!address_open && !data_open)
        break;

      fabric_step();
      if (sampled_ready === 1'b1) begin
        if (data_open)
          ahb_responses.push_back({sampled_resp, sampled_rdata, 8'(waits)});
        if (address_open && address.sel && address.trans == HTRANS_NONSEQ)
          -> ahb_address_taken;
        data_open = address_open;
        data = address;
        address_open = 1'b0;
        waits = 0;
        if (data_open) begin
          ahb_hwdata = data.wdata;
          other_countdown = other_waits;
          dut_data_phase = data.sel;
          other_data_phase = !data.sel && data.trans[1];
          other_ready = other_countdown == 0;
        end else begin
          dut_data_phase = 1'b0;
          other_data_phase = 1'b0;
          other_ready = 1'b1;
        end
      end else begin
        if (cancel_on_error && address_open && sampled_resp === 1'b1) begin
          address_open = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
        end
        waits++;
        if (other_countdown > 0)
          other_countdown--;
        other_ready = other_countdown == 0;
      end
    end
  endtask

  task automatic ahb_claim();
    while (ahb_busy)
      @(posedge fabric_clk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  function automatic ahb_request_t request(logic write, logic [11:0] addr, logic [31:0] wdata = '0,
                                           logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                           logic sel = 1'b1);
    return '{sel: sel, trans: trans, write: write, size: size, addr: addr, wdata: wdata};
  endfunction

  task automatic ahb_access(ahb_request_t req, output ahb_response_t rsp);
    ahb_claim();
    ahb_requests.push_back(req);
    ahb_run();
    rsp = ahb_responses.pop_front();
    ahb_release();
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    ahb_response_t rsp;
    ahb_access(request(1'b1, addr, data), rsp);
    if (rsp.resp !== 1'b0)
      fail($sformatf("write of %h to %h got an error response", data, addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    ahb_response_t rsp;
    ahb_access(request(1'b0, addr), rsp);
    data = rsp.rdata;
    if (rsp.resp !== 1'b0)
      fail($sformatf("read of %h got an error response", addr));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h %s reads %h, expected %h under mask %h", addr, what, data, value, mask));
  endtask

  // resets
  task automatic random_delay(real period_ns);
    #($urandom_range(1, int'(period_ns * 1000.0) - 1) / 1000.0);
  endtask

  // Each reset is asserted at a random point of a cycle, away from the
  // edge, and held for exactly its length in cycles of its own clock.
  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    random_delay(2.0 * core_half_ns);
    core_rst_n = 1'b0;
    #(cycles * 2.0 * core_half_ns);
    core_rst_n = 1'b1;
  endtask

  // An access on the first two fabric edges after the release is refused,
  // so the task returns after the third.
  task automatic pulse_fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    random_delay(2.0 * fabric_half_ns);
    fabric_rst_n = 1'b0;
    #(cycles * 2.0 * fabric_half_ns);
    fabric_rst_n = 1'b1;
    wait_fabric_cycles(3);
  endtask

  // register access
  function automatic logic [31:0] config_word(config_t setting);
    return {setting.abs_floor, setting.rel_threshold, 5'b00000, setting.max_paths};
  endfunction

  task automatic configure(config_t setting);
    write_register(REG_CONFIG, config_word(setting));
  endtask

  // Waits until the core holds the value of CONFIG.
  task automatic wait_config_taken(string when);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == 2'b00)
        return;
    end
    fail({"the configuration never reached the core ", when});
  endtask

  task automatic expect_counts(int frames_in, int frames_bad, int results_out, string when);
    expect_register(REG_FRAMES_IN, frames_in, '1, {"(frames in) ", when});
    expect_register(REG_FRAMES_BAD, frames_bad, '1, {"(bad frames) ", when});
    expect_register(REG_RESULTS_OUT, results_out, '1, {"(results out) ", when});
  endtask

  task automatic expect_events_clear(string when);
    expect_register(REG_IRQ_STATUS, '0, '1, {"(events) ", when});
    if (irq !== 1'b0)
      fail({"irq high ", when});
  endtask

  // Events reach the registers within their stated time.
  task automatic wait_events_settled();
    wait_core_cycles(EVENT_CORE_CYCLES);
    wait_fabric_cycles(3);
  endtask

  task automatic watch_irq_low(int cycles, string when);
    repeat (cycles) begin
      @(posedge fabric_clk);
      if (irq !== 1'b0) begin
        fail({"irq rose ", when});
        return;
      end
    end
  endtask

  // waits
  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric_cycles(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // The sink changes its ready rate every few hundred cycles, from a long
  // stall to nearly always ready, so the output unit sees both.
  bit sink_bursts = 1'b0;

  always @(posedge core_clk) begin : sink_rate
    if (sink_bursts && core_cycle % 256 == 0)
      case ($urandom_range(3))
        0: sink_ready_percent <= 0;
        1: sink_ready_percent <= 30;
        2: sink_ready_percent <= 70;
        default: sink_ready_percent <= 95;
      endcase
  end

  // Frames of the source queue that have not started, counted by their marks.
  function automatic int frames_waiting();
    int count;
    count = 0;
    foreach (source_queue[i])
      if (source_queue[i][RECORD_FIRST])
        count++;
    return count;
  endfunction

  // tests
  function automatic real test_watchdog_us(string name);
    case (name)
      "workload": return 70.0;
      "stream": return 50.0;
      "ahb": return 10.0;
      "reset_core": return 70.0;
      "reset_fabric": return 40.0;
      "reset_both": return 50.0;
      "handshake_fabric": return 70.0;
      "handshake_core": return 5.0;
      default: return 1.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stream": test_stream();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "handshake_fabric": test_handshake_fabric();
      "handshake_core": test_handshake_core();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Reads both engine figures every few hundred core cycles while results
  // come out. MATRIX_CYCLES must read the model's figure from the first
  // result on, whichever engine finished last, and 0 or that figure before.
  // MAX_TURNAROUND may still be rising before the first result.
  bit figures_polling = 1'b0;

  task automatic poll_figures(logic [31:0] cycles, logic [31:0] turnaround);
    logic [31:0] value;
    int          results;

    while (figures_polling) begin
      results = frames_checked;
      read_register(REG_MATRIX_CYCLES, value);
      if (value !== cycles && !(results == 0 && value === 0))
        fail($sformatf("MATRIX_CYCLES reads %0d after %0d results, the model gives %0d", value, results, cycles));
      read_register(REG_MAX_TURNAROUND, value);
      if (results > 0 ? value !== turnaround : value > turnaround)
        fail($sformatf("MAX_TURNAROUND reads %0d after %0d results, the model gives %0d", value, results, turnaround));
      wait_core_cycles(500);
    end
  endtask

  // Sustained run: the scenes back to back. The first frame arrives with
  // both engines idle and has a full-scale last snapshot. The steady
  // interval is taken over the last six results, so that it spans whole
  // rounds of one, two or three engines.
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] model_cycles;
    logic [31:0] model_turnaround;
    int          count;
    int          interval;

    load_case("figures");
    model_cycles = case_records[0][31:0];
    model_turnaround = case_records[1][31:0];

    // A core reset six core cycles into the configuration write. The
    // register block sends the configuration again after it, so the first
    // frame must already use the new one.
    write_config_with_core_reset(configs[2], 6);
    wait_config_taken("before the workload");

    figures_polling = 1'b1;
    fork
      poll_figures(model_cycles, model_turnaround);
    join_none
    send_frames("workload");
    expect_frames("workload");
    wait_results();
    figures_polling = 1'b0;
    $display("result frames with 0 to 4 paths: %0d %0d %0d %0d %0d",
             paths_seen[0], paths_seen[1], paths_seen[2], paths_seen[3], paths_seen[4]);

    count = header_cycles.size();
    if (count < 8) begin
      fail($sformatf("only %0d results", count));
      return;
    end
    interval = int'((header_cycles[count - 1] - header_cycles[count - 7]) / 6);
    $display("FIGURE estimate_interval_cycles %0d", interval);
    if (interval > GOAL_ESTIMATE_INTERVAL)
      fail($sformatf("estimate interval %0d cycles, over %0d", interval, GOAL_ESTIMATE_INTERVAL));

    // The engine's cycle counts are fixed by its schedule, so they must also
    // equal the model's.
    wait_events_settled();
    read_register(REG_MATRIX_CYCLES, value);
    $display("FIGURE matrix_cycles %0d", value[15:0]);
    if (value[15:0] > GOAL_MATRIX_CYCLES || value[15:0] == 0)
      fail($sformatf("matrix cycles %0d, goal %0d", value[15:0], GOAL_MATRIX_CYCLES));
    if (value !== model_cycles)
      fail($sformatf("MATRIX_CYCLES reads %0d, the model gives %0d", value, model_cycles));

    read_register(REG_MAX_TURNAROUND, value);
    $display("FIGURE pivot_turnaround_cycles %0d", value[3:0]);
    if (value[3:0] > GOAL_PIVOT_TURNAROUND || value[3:0] == 0)
      fail($sformatf("pivot turnaround %0d cycles, goal %0d", value[3:0], GOAL_PIVOT_TURNAROUND));
    if (value !== model_turnaround)
      fail($sformatf("MAX_TURNAROUND reads %0d, the model gives %0d", value, model_turnaround));

    expect_counts(count, 0, count, "after the workload");
  endtask

  // Random tvalid on the input and bursts of random tready on the output,
  // with good frames between a short one, a long one, one without tlast and
  // a single word, and one long stall of the output. Every word sent must be
  // taken once, and the counters must match the model's frame check.
  task automatic test_stream();
    logic [31:0] counts[0:1];
    logic [31:0] events;
    int          beats;

    counts[0] = '0;
    counts[1] = '0;
    $readmemh({case_dir, "malformed.counts.hex"}, counts);
    if (counts[0] == 0)
      fail("malformed.counts.hex is empty or missing");
    source_valid_percent = 40;
    sink_bursts = 1'b1;
    send_frames("malformed");
    beats = source_queue.size();
    expect_frames("malformed");

    // a stall longer than one estimate once the first result has begun
    while (header_cycles.size() < 1)
      @(posedge core_clk);
    sink_bursts = 1'b0;
    sink_ready_percent = 0;
    wait_core_cycles(6000);
    sink_bursts = 1'b1;

    wait_source_empty();
    wait_results();
    if (beats_accepted != beats)
      fail($sformatf("%0d words accepted, %0d sent", beats_accepted, beats));
    wait_events_settled();
    expect_counts(counts[0], counts[1], counts[0], "after the stream run");
    read_register(REG_IRQ_STATUS, events);
    if (events[2:0] !== (EVENT_FRAME_IN | EVENT_FRAME_BAD | EVENT_RESULT_OUT))
      fail($sformatf("event bits %b after good and bad frames", events[2:0]));
  endtask

  // Checks the next response of a pipelined sequence. A negative resp, waits
  // or rdata is not checked.
  task automatic expect_response(int index, int resp, int waits, longint rdata = -1);
    ahb_response_t rsp;
    if (ahb_responses.size() == 0) begin
      fail($sformatf("access %0d has no response", index));
      return;
    end
    rsp = ahb_responses.pop_front();
    if (resp >= 0 && rsp.resp !== 1'(resp))
      fail($sformatf("access %0d: response %b, expected %0d", index, rsp.resp, resp));
    if (waits >= 0 && rsp.waits != waits)
      fail($sformatf("access %0d: %0d wait states, expected %0d", index, rsp.waits, waits));
    if (rdata >= 0 && rsp.rdata !== 32'(rdata))
      fail($sformatf("access %0d: read %h, expected %h", index, rsp.rdata, 32'(rdata)));
  endtask

  // Register port rules: reset values, pipelined read after write, idle and
  // unselected transfers, refused accesses and cancelling after an error.
  task automatic test_ahb();
    logic [31:0] word_a;
    logic [31:0] word_b;
    int unsigned errors_before;

    word_a = config_word(configs[0]);
    word_b = config_word(configs[1]);
    if (word_a !== CONFIG_RESET)
      fail($sformatf("configuration 0 is %h, not the reset value %h", word_a, CONFIG_RESET));

    // reset values
    wait_fabric_cycles(CONFIG_FABRIC_CYCLES);
    expect_register(REG_ID, ID_VALUE, '1, "after reset");
    expect_register(REG_VERSION, VERSION_VALUE, '1, "after reset");
    expect_register(REG_CONTROL, '0, '1, "after reset");
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "after reset");
    expect_register(REG_IRQ_ENABLE, '0, '1, "after reset");
    expect_register(REG_STATUS, '0, '1, "after reset");
    expect_register(REG_MATRIX_CYCLES, '0, '1, "after reset");
    expect_register(REG_MAX_TURNAROUND, '0, '1, "after reset");
    expect_counts(0, 0, 0, "after reset");
    expect_events_clear("after reset");

    // a read in the data phase of a write waits one cycle and sees the write
    ahb_claim();
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_requests.push_back(request(1'b0, REG_STATUS));
    ahb_requests.push_back(request(1'b1, REG_IRQ_ENABLE, 32'hffff_ffff));
    ahb_requests.push_back(request(1'b0, REG_IRQ_ENABLE));
    ahb_requests.push_back(request(1'b1, REG_IRQ_ENABLE, 32'h0000_0000));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, 32'hffff_ff00));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, 32'h0000_0007));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b));
    ahb_requests.push_back(request(1'b0, REG_ID));
    ahb_run();
    ahb_release();
    expect_response(0, 0, 0);
    expect_response(1, 0, 1, word_b);
    expect_response(2, 0, 0);
    expect_response(3, 0, 0);
    expect_response(4, 0, 1, 32'h0000_0007);
    expect_response(5, 0, 0);
    expect_response(6, 0, 0);
    expect_response(7, 0, 1, 32'hffff_ff01);
    expect_response(8, 0, 0);
    expect_response(9, 0, 1, 32'h0000_0004);
    expect_response(10, 0, 0);
    expect_response(11, 0, 1, ID_VALUE);
    wait_config_taken("after pipelined writes");

    // CONFIG_PENDING is seen by the read right after a write
    ahb_claim();
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_a));
    ahb_requests.push_back(request(1'b0, REG_STATUS));
    ahb_run();
    ahb_release();
    expect_response(0, 0, 0);
    expect_response(1, 0, 1, {30'h0, STATUS_CONFIG_PENDING});
    wait_config_taken("after a write");

    // idle, busy and unselected transfers change nothing
    other_waits = 3;
    ahb_claim();
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b, HSIZE_WORD, HTRANS_IDLE));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b, HSIZE_WORD, HTRANS_BUSY));
    ahb_requests.push_back(request(1'b0, REG_CONFIG, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_run();
    ahb_release();
    expect_response(0, 0, 0);
    expect_response(1, 0, 3);
    expect_response(2, 0, 0, word_a);
    expect_response(3, 0, 0);
    expect_response(4, 0, 3);
    expect_response(5, 0, 0, word_a);
    other_waits = 0;

    // refused accesses: one wait, the second error cycle, nothing changes,
    // and the access behind each one is served as usual
    errors_before = ahb_error_responses;
    ahb_claim();
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b, HSIZE_BYTE));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b, HSIZE_HALF));
    ahb_requests.push_back(request(1'b0, REG_CONFIG, '0, HSIZE_HALF));
    ahb_requests.push_back(request(1'b1, REG_CONFIG | 12'h002, word_b));
    ahb_requests.push_back(request(1'b0, REG_CONFIG | 12'h001));
    ahb_requests.push_back(request(1'b1, 12'h01c, word_b));
    ahb_requests.push_back(request(1'b0, 12'h02c));
    ahb_requests.push_back(request(1'b0, 12'hffc));
    ahb_requests.push_back(request(1'b1, REG_ID, word_b));
    ahb_requests.push_back(request(1'b1, REG_STATUS, word_b));
    ahb_requests.push_back(request(1'b1, REG_FRAMES_IN, word_b));
    ahb_requests.push_back(request(1'b1, REG_MAX_TURNAROUND, word_b));
    ahb_requests.push_back(request(1'b0, REG_CONFIG));
    ahb_run();
    ahb_release();
    expect_response(0, 1, 1);
    expect_response(1, 0, 0, word_a);
    for (int i = 2; i < 13; i++)
      expect_response(i, 1, 1);
    expect_response(13, 0, 0, word_a);
    if (ahb_error_responses - errors_before != 12)
      fail($sformatf("%0d error responses seen, 12 expected", ahb_error_responses - errors_before));
    expect_register(REG_ID, ID_VALUE, '1, "after refused writes");
    expect_counts(0, 0, 0, "after refused writes");

    // the manager cancels the write behind an error response
    cancel_on_error = 1'b1;
    ahb_claim();
    ahb_requests.push_back(request(1'b0, 12'h01c));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b));
    ahb_run();
    ahb_release();
    cancel_on_error = 1'b0;
    expect_response(0, 1, 1);
    if (ahb_responses.size() != 0)
      fail("the cancelled write got a response");
    ahb_responses.delete();
    expect_register(REG_CONFIG, word_a, '1, "after a cancelled write");

    // clearing the counters reads back as 0
    write_register(REG_CONTROL, 32'h0000_0001);
    expect_register(REG_CONTROL, '0, '1, "after CLEAR_COUNTERS");
    expect_counts(0, 0, 0, "after CLEAR_COUNTERS");
  endtask

  // A core reset in the middle of traffic. The result in flight and the
  // input frame in progress are lost, and the bench drops them too.
  task automatic core_reset_in_traffic(int cycles = CORE_RESET_CYCLES);
    fork
      pulse_core_reset(cycles);
      begin
        wait (core_rst_n == 1'b0);
        #0.01;
        source_flush_frame();
        sink_flush();
      end
    join
  endtask

  // A configuration write with a core reset asserted the given number of
  // core cycles after the write's data phase began.
  task automatic write_config_with_core_reset(config_t setting, int offset);
    fork
      configure(setting);
      begin
        @(ahb_address_taken);
        repeat (offset) @(posedge core_clk);
        core_reset_in_traffic();
      end
    join
  endtask

  // A quiet core reset with the events cleared before it. irq and
  // IRQ_STATUS stay clear through the reset and after it, and the counters
  // keep their values. With a configuration given, the reset comes the given
  // number of core cycles into its write, and STATUS is not read.
  task automatic quiet_core_reset(int frames, string when, int setting = -1, int offset = 0);
    write_register(REG_IRQ_STATUS, 32'h0000_0007);
    expect_events_clear({"before a core reset ", when});
    fork
      watch_irq_low(60, {"across a core reset ", when});
      if (setting >= 0) begin
        fork
          configure(configs[setting]);
          begin
            @(ahb_address_taken);
            repeat (offset) @(posedge core_clk);
            pulse_core_reset();
          end
        join
      end else begin
        fork
          pulse_core_reset();
          begin
            ahb_response_t rsp;
            wait (core_rst_n == 1'b0);
            wait_fabric_cycles(3);
            ahb_claim();
            ahb_requests.push_back(request(1'b0, REG_STATUS));
            ahb_run(1'b1);
            ahb_release();
            rsp = ahb_responses.pop_front();
            if ((rsp.rdata[1:0] & STATUS_CORE_RESET) == 0)
              fail("STATUS.CORE_RESET low 3 fabric cycles into a core reset");
          end
        join
      end
    join
    wait_events_settled();
    expect_events_clear({"after a core reset ", when});
    expect_counts(frames, 0, frames, {"after a core reset ", when});
  endtask

  // The same for a fabric reset, after which the counters start from 0.
  task automatic quiet_fabric_reset(string when);
    write_register(REG_IRQ_STATUS, 32'h0000_0007);
    expect_events_clear({"before a fabric reset ", when});
    fork
      pulse_fabric_reset();
      watch_irq_low(60, {"across a fabric reset ", when});
    join
    write_register(REG_IRQ_ENABLE, 32'h0000_0007);
    wait_events_settled();
    expect_events_clear({"after a fabric reset ", when});
    expect_counts(0, 0, 0, {"after a fabric reset ", when});
  endtask

  task automatic test_reset_core();
    int first;

    write_register(REG_IRQ_ENABLE, 32'h0000_0007);

    // mid-traffic: the input is part way through a frame and the output
    // holds a word that the sink does not take
    send_frames("traffic", 0, 3);
    expect_frames("traffic", 0, 3, 0);
    while (header_cycles.size() < 1)
      @(posedge core_clk);
    sink_ready_percent = 0;
    source_valid_percent = 30;
    send_frames("traffic", 3, 2);
    while (!(m_axis_tvalid === 1'b1 && source_queue.size() > 0 && !source_queue[0][RECORD_FIRST]))
      @(posedge core_clk);

    // The reset comes at the start of a configuration transfer, and the
    // frame after it must use the new configuration. The next frame is
    // offered from the first cycle after the reset.
    write_config_with_core_reset(configs[1], 0);
    sink_ready_percent = 100;
    source_valid_percent = 100;
    first = 5 - frames_waiting();
    expect_frames("traffic_c1", first, frames_waiting(), 0);
    wait_source_empty();
    wait_results();
    wait_events_settled();

    // One result since the reset, then two. The first of these resets comes
    // three core cycles into a configuration write.
    write_register(REG_CONTROL, 32'h0000_0001);
    quiet_core_reset(0, "that followed one result", 0, 3);

    // Three writes back to back, each while the one before is on its way.
    // The frame that starts at once may use any of them or the one before,
    // but whole, and the frame after they have settled uses the last. Only
    // the second frame's result differs between the two configurations.
    ahb_claim();
    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[1])));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[0])));
    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[1])));
    ahb_run();
    ahb_release();
    for (int i = 0; i < 3; i++)
      expect_response(i, 0, 0);
    send_frames("traffic", 6, 1);
    expect_frames("traffic", 6, 1, 0, "traffic_c1");
    wait_config_taken("after three quick writes");
    send_frames("traffic", 5, 1);
    expect_frames("traffic_c1", 5, 1, 1);
    wait_results();
    wait_events_settled();
    if (irq !== 1'b1)
      fail("irq low after two results");
    expect_counts(2, 0, 2, "after two results");
    quiet_core_reset(2, "that followed two results");
  endtask

  task automatic test_reset_fabric();
    ahb_response_t rsp;

    write_register(REG_IRQ_ENABLE, 32'h0000_0007);

    // A write whose data phase meets the reset is not performed and ends in
    // an error response after the release. The core keeps its configuration,
    // and the frames go on.
    send_frames("traffic", 0, 3);
    expect_frames("traffic", 0, 3, 0);
    while (beats_accepted <= 100)
      @(posedge core_clk);
    fork
      ahb_access(request(1'b1, REG_CONFIG, config_word(configs[1])), rsp);
      begin
        @(ahb_address_taken);
        #(0.3);
        fabric_rst_n = 1'b0;
        #(FABRIC_RESET_CYCLES * 2.0 * fabric_half_ns);
        fabric_rst_n = 1'b1;
      end
    join
    if (rsp.resp !== 1'b1)
      fail("a write whose data phase met a fabric reset did not end in an error response");
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "after a fabric reset");

    // an access whose address phase ends on the first edge after the release
    // is refused, and the one behind it is served
    fork
      pulse_fabric_reset();
      begin
        ahb_claim();
        wait (fabric_rst_n == 1'b0);
        wait (fabric_rst_n == 1'b1);
        ahb_requests.push_back(request(1'b0, REG_ID));
        ahb_requests.push_back(request(1'b0, REG_ID));
        ahb_run(1'b1);
        ahb_release();
        expect_response(0, 1, -1);
        expect_response(1, 0, 0, ID_VALUE);
      end
    join

    // Events near the resets may or may not count. The quiet reset comes
    // once the three frames are in and well before their first result, and
    // the counters start again from it.
    wait_source_empty();
    wait_events_settled();
    if (header_cycles.size() > 0)
      fail("a result came before the quiet fabric reset");
    write_register(REG_CONTROL, 32'h0000_0001);
    write_register(REG_IRQ_ENABLE, 32'h0000_0007);
    quiet_fabric_reset("while three frames are processed");
    if (header_cycles.size() > 0)
      fail("a result came during the quiet fabric reset");

    send_frames("traffic", 3, 1);
    expect_frames("traffic", 3, 1, 3);
    wait_results();
    wait_events_settled();
    if (irq !== 1'b1)
      fail("irq low after the fourth result");
    expect_counts(1, 0, 4, "after the fourth result");
    quiet_fabric_reset("that followed four results");
  endtask

  // Both resets together at their minimum lengths from random points of the
  // traffic, then a clean run.
  task automatic test_reset_both();
    send_frames("traffic", 0, 4);
    for (int round = 0; round < 2; round++) begin
      wait_core_cycles($urandom_range(200, 6000));
      fork
        core_reset_in_traffic();
        pulse_fabric_reset();
        begin
          wait (core_rst_n == 1'b0);
          #0.02;
          if (round == 1) begin
            source_queue.delete();
            source_stop();
          end
        end
      join
    end
    // Both figures restart from 0, and the one matrix after the resets goes
    // to engine 0, so the figures then come from that engine alone.
    wait_events_settled();
    expect_figures(0, 0, "after both resets");
    send_frames("traffic", 4, 1);
    expect_frames("traffic", 4, 1, 0);
    wait_results();
    wait_events_settled();
    expect_counts(1, 0, 1, "after both resets");
    load_case("figures");
    expect_figures(case_records[0][31:0], case_records[1][31:0], "after one matrix of engine 0");
  endtask

  task automatic expect_figures(logic [31:0] cycles, logic [31:0] turnaround, string when);
    expect_register(REG_MATRIX_CYCLES, cycles, '1, {"(matrix cycles) ", when});
    expect_register(REG_MAX_TURNAROUND, turnaround, '1, {"(turnaround) ", when});
  endtask

  // A fabric reset in each of the eight fabric cycles after a configuration
  // write, from a random phase. The frame that starts right after it must use
  // the old or the new configuration, never a mix, so each result matches
  // one of the two.
  task automatic test_handshake_fabric();
    ahb_response_t rsp;
    int            offsets;

    offsets = 8;
    void'($value$plusargs("offsets=%d", offsets));
    for (int offset = 0; offset < offsets; offset++) begin
      while (s_axis_tready !== 1'b1 || source_queue.size() > 0 || s_axis_tvalid)
        @(posedge core_clk);
      // At offset 0 the reset can meet the write's data phase, which then
      // ends in an error response and leaves the old configuration.
      fork
        ahb_access(request(1'b1, REG_CONFIG, config_word(configs[1])), rsp);
        begin
          @(ahb_address_taken);
          repeat (offset) @(posedge fabric_clk);
          pulse_fabric_reset();
        end
      join
      send_frames("four");
      expect_frames("four_c0", 0, 1, offset, "four_c1");
    end
    wait_results();
    $display("frames with the old configuration %0d, with the new one %0d", choice_hits[0], choice_hits[1]);
  endtask

  // In test mode the core reset bypasses its synchroniser. A pulse between
  // two core edges then pulls s_axis_tready low while it lasts and resets
  // nothing, so the ready is back at once and cfg_valid stays high. Through
  // the synchroniser the core would stay in reset for two more edges and
  // wait for the configuration again.
  task automatic test_handshake_core();
    while (s_axis_tready !== 1'b1)
      @(posedge core_clk);
    test_mode = 1'b1;
    wait_core_cycles(3);

    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    #(0.05);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high during a core reset in test mode");
    #(0.3);
    core_rst_n = 1'b1;
    #(0.05);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low right after a core reset pulse in test mode");
    repeat (10) begin
      @(posedge core_clk);
      #(0.1);
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready fell after a core reset pulse that met no edge in test mode");
    end

    // The synchroniser has been cleared by the pulse and is released again
    // by now, so leaving test mode resets nothing either.
    test_mode = 1'b0;
    wait_core_cycles(10);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after leaving test mode");
    wait_events_settled();
    expect_register(REG_STATUS, '0, '1, "after a core reset pulse in test mode");
  endtask

  // clocks
  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // The fabric clock starts at a phase drawn from the seed.
  function automatic real fabric_phase_ns();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return ((seed * 7919 + 1237) % 2500) / 1000.0;
  endfunction

  initial begin : fabric_clock
    #(fabric_phase_ns());
    forever #(fabric_half_ns) fabric_clk = ~fabric_clk;
  end

  initial begin : watchdog
    string name;
    real   limit_us;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit_us = test_watchdog_us(name);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", limit_us));
    finish_run();
  end

  // run
  initial begin : main
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d", test_name, seed);
    load_configs();

    start_up();
    run_test(test_name);
    wait_core_cycles(20);
    finish_run();
  end

  task automatic finish_run();
    $display("%0d input words and %0d result words moved, %0d result frames checked, %0d cycles of result back-pressure",
             s_axis_transfers, m_axis_transfers, frames_checked, sink_stalls);
    errors += s_axis_errors + m_axis_errors + ahb_errors;
    if (expected_choices.size() > 0)
      fail($sformatf("%0d expected result frames never came", expected_choices.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Both domains start in reset for their minimum length, counted from the
  // start of their clocks. An address phase that ends on the first two
  // fabric edges after the release is refused, so the first access waits for
  // the third.
  task automatic start_up();
    fork
      begin
        #(CORE_RESET_CYCLES * 2.0 * core_half_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(fabric_phase_ns() + FABRIC_RESET_CYCLES * 2.0 * fabric_half_ns);
        fabric_rst_n = 1'b1;
      end
    join
    wait_fabric_cycles(3);
  endtask

endmodule
