`timescale 1ns/1ps

// Unit bench of the register block, both clocks and both reset synchronisers
module tb_regs;

  localparam real FABRIC_PERIOD = 2.5;

  // minimum fabric reset, in fabric cycles, for both grades
  localparam int FABRIC_RESET_CYCLES = 11;

  // grade: jade at 1.05 GHz, or jade_1100 at 1.1 GHz with +grade=jade_1100
  function automatic bit grade_1100();
    string grade;
    if (!$value$plusargs("grade=%s", grade)) begin
      return 1'b0;
    end
    if (grade != "jade" && grade != "jade_1100") begin
      $fatal(1, "unknown grade %s", grade);
    end
    return grade == "jade_1100";
  endfunction

  // +core_reset_cycles=N replaces the grade's minimum, to show that a
  // shorter reset fails
  function automatic int core_reset_length();
    int cycles;
    if ($value$plusargs("core_reset_cycles=%d", cycles)) begin
      return cycles;
    end
    return grade_1100() ? 11 : 10;
  endfunction

  // core period, minimum core reset and event-loss bound of the grade
  real core_period = grade_1100() ? 0.909 : 0.952;
  int  core_reset_cycles = core_reset_length();
  int  event_loss_cycles = grade_1100() ? 32 : 31;

  // configuration delivery, from a write's data phase to a clear STATUS
  localparam int DELIVERY_CYCLES = 20;

  // register offsets
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] VERSION        = 12'h004;
  localparam logic [11:0] CONTROL        = 12'h008;
  localparam logic [11:0] CONFIG         = 12'h00C;
  localparam logic [11:0] IRQ_STATUS     = 12'h010;
  localparam logic [11:0] IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] STATUS         = 12'h018;
  localparam logic [11:0] FRAMES_IN      = 12'h020;
  localparam logic [11:0] FRAMES_BAD     = 12'h024;
  localparam logic [11:0] RESULTS_OUT    = 12'h028;
  localparam logic [11:0] MATRIX_CYCLES  = 12'h030;
  localparam logic [11:0] MAX_TURNAROUND = 12'h034;

  localparam logic [31:0] DEFAULT_CONFIG = 32'h0100_2004;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // clocks with a random phase between them
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  real  core_phase;
  real  fabric_phase;

  initial begin
    core_phase = $urandom_range(0, int'(core_period * 1000.0) - 1) / 1000.0;
    #(core_phase);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    fabric_phase = $urandom_range(0, 2499) / 1000.0;
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;
  end

  // design
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        core_rst_sync_n;
  logic        fabric_rst_sync_n;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        cfg_valid;
  logic [2:0]  cfg_max_paths;
  logic [7:0]  cfg_rel_threshold;
  logic [15:0] cfg_abs_floor;
  logic        ev_frame_in = 1'b0;
  logic        ev_frame_bad = 1'b0;
  logic        ev_result_out = 1'b0;
  logic [1:0]       eng_cycles_valid = '0;
  logic [1:0][15:0] eng_cycles = '0;
  logic [1:0][3:0]  eng_turnaround_max = '0;

  jade_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  jade_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_out_n (fabric_rst_sync_n)
  );

  // the synchroniser in test mode, beside the two in use
  logic test_rst_n;
  logic test_rst_out_n;

  jade_reset_sync u_test_mode_sync (
    .clk       (fabric_clk),
    .rst_in_n  (test_rst_n),
    .test_mode (1'b1),
    .rst_out_n (test_rst_out_n)
  );

  jade_regs #(
    .NUM_ENGINES (2)
  ) u_dut (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .cfg_valid          (cfg_valid),
    .cfg_max_paths      (cfg_max_paths),
    .cfg_rel_threshold  (cfg_rel_threshold),
    .cfg_abs_floor      (cfg_abs_floor),
    .ev_frame_in        (ev_frame_in),
    .ev_frame_bad       (ev_frame_bad),
    .ev_result_out      (ev_result_out),
    .eng_cycles_valid   (eng_cycles_valid),
    .eng_cycles         (eng_cycles),
    .eng_turnaround_max (eng_turnaround_max)
  );

  // protocol checker
  int unsigned checker_errors;
  int unsigned checker_error_responses;
  int unsigned checker_wait_cycles;

  jade_tb_ahb_checker u_checker (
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
    .errors          (checker_errors),
    .error_responses (checker_error_responses),
    .wait_cycles     (checker_wait_cycles)
  );

  // failures
  int failures = 0;

  task automatic fail(string text);
    failures++;
    $error("%0t: %s", $realtime, text);
  endtask

  // AHB-Lite manager, pipelined, with an interconnect that returns a
  // zero-wait ready while no data phase to the block is open
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        id;
  } request_t;

  typedef struct {
    bit        resp;
    bit [31:0] rdata;
    int        waits;
  } result_t;

  request_t requests[$];
  result_t  results[int];
  int       next_id = 0;
  request_t address_request;
  bit       address_active = 1'b0;
  request_t data_request;
  bit       data_active = 1'b0;
  bit       data_selected = 1'b0;
  int       data_waits = 0;
  logic [27:0] core_view[int];
  realtime     core_view_time[int];

  assign ahb_hready = data_selected ? ahb_hreadyout : 1'b1;

  always @(posedge fabric_clk) begin
    if (ahb_hready === 1'b1) begin
      if (data_active) begin
        results[data_request.id] = '{resp: ahb_hresp, rdata: ahb_hrdata, waits: data_waits};
      end
      if (address_active) begin
        core_view[address_request.id] = {cfg_valid, cfg_abs_floor, cfg_rel_threshold, cfg_max_paths};
        core_view_time[address_request.id] = $realtime;
      end
      data_active = address_active;
      data_request = address_request;
      data_waits = 0;
      address_active = requests.size() > 0;
      if (address_active) begin
        address_request = requests.pop_front();
      end
    end else if (data_active) begin
      data_waits++;
    end
    #0.2;
    data_selected = data_active && data_request.sel;
    ahb_hsel = address_active && address_request.sel;
    ahb_htrans = address_active ? address_request.trans : IDLE;
    ahb_hwrite = address_active && address_request.write;
    ahb_haddr = address_active ? address_request.addr : '0;
    ahb_hsize = address_active ? address_request.size : 3'b010;
    ahb_hwdata = data_active && data_request.write ? data_request.wdata : '0;
  end

  function automatic int queue_transfer(bit sel, bit [1:0] trans, bit write, bit [11:0] addr,
                                        bit [2:0] size, bit [31:0] wdata);
    request_t request;
    request = '{sel: sel, trans: trans, write: write, addr: addr, size: size, wdata: wdata, id: next_id};
    next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_result(int id, output result_t result);
    while (!results.exists(id)) begin
      @(posedge fabric_clk);
    end
    result = results[id];
    results.delete(id);
  endtask

  task automatic write_word(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    result_t result;
    wait_result(queue_transfer(1'b1, NONSEQ, 1'b1, addr, 3'b010, data), result);
    if (result.resp !== expect_error) begin
      fail($sformatf("write %h: response %b, expected %b", addr, result.resp, expect_error));
    end
  endtask

  task automatic read_word(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    result_t result;
    wait_result(queue_transfer(1'b1, NONSEQ, 1'b0, addr, 3'b010, '0), result);
    if (result.resp !== expect_error) begin
      fail($sformatf("read %h: response %b, expected %b", addr, result.resp, expect_error));
    end
    data = result.rdata;
  endtask

  task automatic expect_word(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    read_word(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  // core-side stimulus
  int unsigned sent_frames_in = 0;
  int unsigned sent_frames_bad = 0;
  int unsigned sent_results_out = 0;
  bit [15:0]   last_cycles = '0;

  task automatic send_events(int count_in, int count_bad, int count_out, int gap);
    while (count_in > 0 || count_bad > 0 || count_out > 0) begin
      @(posedge core_clk);
      #0.1;
      ev_frame_in = count_in > 0;
      ev_frame_bad = count_bad > 0;
      ev_result_out = count_out > 0;
      sent_frames_in += int'(count_in > 0);
      sent_frames_bad += int'(count_bad > 0);
      sent_results_out += int'(count_out > 0);
      count_in--;
      count_bad--;
      count_out--;
      @(posedge core_clk);
      #0.1;
      ev_frame_in = 1'b0;
      ev_frame_bad = 1'b0;
      ev_result_out = 1'b0;
      repeat (gap) @(posedge core_clk);
    end
  endtask

  task automatic send_back_to_back(int count);
    @(posedge core_clk);
    #0.1;
    ev_frame_in = 1'b1;
    ev_frame_bad = 1'b1;
    ev_result_out = 1'b1;
    repeat (count) @(posedge core_clk);
    #0.1;
    ev_frame_in = 1'b0;
    ev_frame_bad = 1'b0;
    ev_result_out = 1'b0;
    sent_frames_in += count;
    sent_frames_bad += count;
    sent_results_out += count;
  endtask

  task automatic send_frames_in_burst(int count, output realtime last_event);
    @(posedge core_clk);
    #0.1;
    ev_frame_in = 1'b1;
    repeat (count) @(posedge core_clk);
    last_event = $realtime;
    #0.1;
    ev_frame_in = 1'b0;
    sent_frames_in += count;
  endtask

  task automatic finish_matrix(int engine, bit [15:0] cycles);
    @(posedge core_clk);
    #0.1;
    eng_cycles[engine] = cycles;
    eng_cycles_valid[engine] = 1'b1;
    @(posedge core_clk);
    #0.1;
    eng_cycles_valid[engine] = 1'b0;
    last_cycles = cycles;
  endtask

  // resets, asserted at the current time and held for exactly their length
  task automatic pulse_resets(bit core, bit fabric, int core_cycles, int fabric_cycles);
    fork
      if (core) begin
        core_rst_n = 1'b0;
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
      end
      if (fabric) begin
        fabric_rst_n = 1'b0;
        #(fabric_cycles * FABRIC_PERIOD);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // The first report launch after a core reset must wait until a stale
  // acknowledge from a random start has passed the acknowledge synchroniser.
  // The simulation has no metastability, so we check the worst case of the
  // reset derivation, 4 core plus 3 fabric periods from the assertion, rather
  // than what the synchronisers do here.
  realtime core_reset_asserted = 0.0;
  bit      launch_pending = 1'b1;
  int      launches_checked = 0;
  real     least_settle_margin = 1.0e6;

  always @(negedge core_rst_n) begin
    core_reset_asserted = $realtime;
    launch_pending = 1'b1;
  end

  always @(posedge core_clk) begin
    real settle;
    real margin;
    if (launch_pending && u_dut.u_report_handshake.launch === 1'b1) begin
      launch_pending = 1'b0;
      launches_checked++;
      settle = 4 * core_period + 3 * FABRIC_PERIOD;
      margin = $realtime - core_reset_asserted - settle;
      if (margin < least_settle_margin) begin
        least_settle_margin = margin;
      end
      if (margin < 0.0) begin
        fail($sformatf("report launched %0.3f ns after the core reset was asserted, before the acknowledge settles at %0.3f ns",
                       $realtime - core_reset_asserted, settle));
      end
    end
  end

  // Long enough for three handshake round trips at the worst phase.
  task automatic settle();
    repeat (40) @(posedge fabric_clk);
  endtask

  task automatic wait_fabric_running();
    while (fabric_rst_sync_n !== 1'b1) begin
      @(posedge fabric_clk);
    end
    @(posedge fabric_clk);
  endtask

  // configuration history seen by the core
  logic [26:0] config_history[$];

  function automatic logic [26:0] config_word(logic [31:0] value);
    return {value[31:8], value[2:0]};
  endfunction

  function automatic bit known_config(logic [26:0] word);
    foreach (config_history[index]) begin
      if (config_history[index] === word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The core must never see a word that software or a reset did not put in
  // the register, and cfg_valid must stay low from a core reset until a word
  // has arrived after it.
  int  torn_words = 0;
  bit  config_since_reset = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_sync_n !== 1'b1) begin
      config_since_reset = 1'b0;
    end else begin
      if (u_dut.config_received === 1'b1) begin
        config_since_reset = 1'b1;
      end
      if (!known_config({cfg_abs_floor, cfg_rel_threshold, cfg_max_paths})) begin
        torn_words++;
        fail($sformatf("core holds configuration %h, which was never written",
                       {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths}));
      end
      if (cfg_valid === 1'b1 && !config_since_reset) begin
        fail("cfg_valid high before a configuration arrived after the core reset");
      end
    end
  end

  // W1C against a new event and a counter clear against a report, at the edge
  int w1c_meets_event = 0;
  int clear_meets_report = 0;

  always @(posedge fabric_clk) begin
    bit [2:0]  events;
    bit [31:0] wdata;
    bit        w1c;
    bit        clear;
    bit [7:0]  delta;
    if (fabric_rst_sync_n === 1'b1) begin
      w1c = u_dut.write_irq_status === 1'b1;
      clear = u_dut.clear_counters === 1'b1;
      wdata = ahb_hwdata;
      events = u_dut.irq_events;
      delta = u_dut.report_received === 1'b1 ? u_dut.delta_frames_in : 8'd0;
      #0.1;
      if (w1c) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if (events[bit_index] && u_dut.irq_status[bit_index] !== 1'b1) begin
            fail($sformatf("irq status bit %0d lost to a clear in the cycle of its event", bit_index));
          end
          if (!events[bit_index] && wdata[bit_index] && u_dut.irq_status[bit_index] !== 1'b0) begin
            fail($sformatf("irq status bit %0d not cleared", bit_index));
          end
        end
        if ((events & wdata[2:0]) != '0) begin
          w1c_meets_event++;
        end
      end
      if (clear) begin
        if (u_dut.frames_in !== 32'(delta)) begin
          fail($sformatf("frames_in %0d after a clear that met a report of %0d", u_dut.frames_in, delta));
        end
        if (delta != '0) begin
          clear_meets_report++;
        end
      end
    end
  end

  // Event latency: the time from the start of the core cycle in which an
  // event input is high until the fabric edge after which both its counter
  // and its IRQ_STATUS bit show the event. The registers are sampled as a read
  // at their offset would return them, in every fabric cycle, because polling
  // over the bus resolves only a few fabric cycles and would change the
  // traffic. +event_latency_limit=N replaces the 35 core cycles.
  function automatic int event_latency_limit();
    int cycles;
    if ($value$plusargs("event_latency_limit=%d", cycles)) begin
      return cycles;
    end
    return 35;
  endfunction

  int event_limit = event_latency_limit();

  // A reset may drop every event still in flight, so events pending at a
  // reset are left out, and so are events sent until both domains have been
  // out of reset and quiet for twice the event bound. By then every event
  // from before has arrived or is lost, so counting restarts cleanly.
  localparam int QUIET_CORE_CYCLES = 70;

  // counters in the order FRAMES_IN, FRAMES_BAD, RESULTS_OUT
  localparam string COUNTER_NAMES[3] = '{"FRAMES_IN", "FRAMES_BAD", "RESULTS_OUT"};

  realtime     counter_wait[3][$];
  realtime     irq_wait[3][$];
  int unsigned counter_seen[3];
  bit          latency_quarantine = 1'b1;
  realtime     quarantine_activity = 0.0;
  realtime     last_core_edge = 0.0;
  int          events_measured = 0;
  int          events_left_out = 0;
  int          events_over_limit = 0;
  real         worst_latency = 0.0;
  string       worst_latency_where = "none";

  function automatic bit [2:0] irq_bit_of(int counter);
    return 3'(2 - counter);
  endfunction

  function automatic void record_latency(int counter, realtime start, realtime shown);
    real latency;
    latency = (shown - start) / core_period;
    events_measured++;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_where = $sformatf("%s event at %0.3f ns", COUNTER_NAMES[counter], start);
    end
    if (latency > event_limit) begin
      events_over_limit++;
      if (events_over_limit <= 3) begin
        failures++;
        $error("%0t: event took %0.1f core cycles to reach %s and IRQ_STATUS, over the limit of %0d",
               $realtime, latency, COUNTER_NAMES[counter], event_limit);
      end
    end
  endfunction

  // Anything still pending when a reset is asserted is left out, unless it
  // was already late.
  function automatic void enter_quarantine();
    realtime pending[$];
    for (int counter = 0; counter < 3; counter++) begin
      pending = {counter_wait[counter], irq_wait[counter]};
      foreach (pending[index]) begin
        if (($realtime - pending[index]) / core_period > event_limit) begin
          record_latency(counter, pending[index], $realtime);
        end else begin
          events_left_out++;
        end
      end
      counter_wait[counter].delete();
      irq_wait[counter].delete();
    end
    latency_quarantine = 1'b1;
    quarantine_activity = $realtime;
  endfunction

  task automatic finish_event_latency();
    int unsigned unshown;
    unshown = 0;
    for (int counter = 0; counter < 3; counter++) begin
      unshown += counter_wait[counter].size() + irq_wait[counter].size();
    end
    if (unshown != 0) begin
      fail($sformatf("%0d events never reached their counter and IRQ_STATUS bit", unshown));
    end
    if (events_measured == 0) begin
      fail("no event latency was measured");
    end
    if (events_over_limit > 3) begin
      fail($sformatf("%0d events in all over the event latency limit", events_over_limit));
    end
    $display("event latency: worst %0.1f core cycles of %0.3f ns over %0d events, limit %0d, %0d over it, %0d left out at resets; worst %s",
             worst_latency, core_period, events_measured, event_limit, events_over_limit, events_left_out,
             worst_latency_where);
  endtask

  // edges of the handshakes, for aligning resets
  task automatic wait_config_launch();
    @(posedge fabric_clk);
    while (!(u_dut.u_config_handshake.launch === 1'b1)) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic wait_report_launch();
    @(posedge core_clk);
    while (!(u_dut.u_report_handshake.launch === 1'b1)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic check_core_config(logic [31:0] value);
    if (cfg_valid !== 1'b1 || {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths} !== config_word(value)) begin
      fail($sformatf("core configuration %b %h, expected %h", cfg_valid,
                     {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths}, config_word(value)));
    end
  endtask

  // Once STATUS shows neither bit, the core must already hold the word.
  realtime delivered_at;

  task automatic wait_config_delivered(logic [31:0] value);
    result_t result;
    int      id;
    int      tries;
    tries = 0;
    do begin
      id = queue_transfer(1'b1, NONSEQ, 1'b0, STATUS, 3'b010, '0);
      wait_result(id, result);
      tries++;
    end while (result.rdata[1:0] != 2'b00 && tries < 100);
    if (result.rdata[1:0] != 2'b00) begin
      fail($sformatf("configuration still pending, status %h", result.rdata));
    end
    delivered_at = core_view_time[id];
    if (core_view[id] !== {1'b1, config_word(value)}) begin
      fail($sformatf("STATUS showed the configuration delivered while the core held %h, expected %h",
                     core_view[id], {1'b1, config_word(value)}));
    end
    check_core_config(value);
  endtask

  task automatic check_counters(int unsigned frames_in, int unsigned frames_bad,
                                int unsigned results_out, string where);
    expect_word(FRAMES_IN, frames_in, {"FRAMES_IN ", where});
    expect_word(FRAMES_BAD, frames_bad, {"FRAMES_BAD ", where});
    expect_word(RESULTS_OUT, results_out, {"RESULTS_OUT ", where});
  endtask

  // counters as software last confirmed them
  int unsigned base_frames_in;
  int unsigned base_frames_bad;
  int unsigned base_results_out;

  task automatic rebase();
    base_frames_in = sent_frames_in;
    base_frames_bad = sent_frames_bad;
    base_results_out = sent_results_out;
  endtask

  task automatic check_since_base(string where);
    check_counters(sent_frames_in - base_frames_in, sent_frames_bad - base_frames_bad,
                   sent_results_out - base_results_out, where);
  endtask

  // test: power-up with both resets at their minimum, then the first accesses
  task automatic test_power_up();
    bit [31:0] data;
    result_t   early;
    result_t   result;
    int        early_id;
    config_history.push_back(config_word(DEFAULT_CONFIG));
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      #(core_reset_cycles * core_period) core_rst_n = 1'b1;
      #(FABRIC_RESET_CYCLES * FABRIC_PERIOD) fabric_rst_n = 1'b1;
    join_any
    wait (fabric_rst_n === 1'b1);

    // An address phase in the first cycle after the pin rises is still
    // inside the synchroniser, so it ends with ERROR.
    early_id = queue_transfer(1'b1, NONSEQ, 1'b0, ID, 3'b010, '0);
    wait_result(early_id, early);
    if (early.resp !== 1'b1) begin
      fail("read in the first cycle after the fabric reset pin rose did not end with ERROR");
    end

    // the first cycle after the synchroniser releases
    wait (fabric_rst_sync_n === 1'b1);
    wait_result(queue_transfer(1'b1, NONSEQ, 1'b0, ID, 3'b010, '0), result);
    if (result.resp !== 1'b0 || result.rdata !== 32'h4A41_4445) begin
      fail($sformatf("first read after release: response %b data %h", result.resp, result.rdata));
    end

    wait_config_delivered(DEFAULT_CONFIG);
    read_word(VERSION, data);
    if (data !== 32'h0100_0002) begin
      fail($sformatf("VERSION reads %h", data));
    end
  endtask

  // test: test mode takes the reset pin straight through
  task automatic test_reset_bypass();
    for (int step = 0; step < 4; step++) begin
      test_rst_n = step[0];
      #(0.3 + $urandom_range(0, 900) / 1000.0);
      if (test_rst_out_n !== test_rst_n) begin
        fail("reset synchroniser in test mode does not follow its pin");
      end
    end
  endtask

  // test: register map, reset values, errors and idle transfers
  task automatic test_map();
    bit [31:0] data;
    result_t   result;
    int        ids[$];
    realtime   written_at;
    bit [11:0] unmapped[$] = '{12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'hFFC};
    bit [11:0] read_only[$] = '{ID, VERSION, STATUS, FRAMES_IN, FRAMES_BAD, RESULTS_OUT,
                                MATRIX_CYCLES, MAX_TURNAROUND};

    expect_word(ID, 32'h4A41_4445, "ID");
    expect_word(CONTROL, 32'h0, "CONTROL");
    expect_word(CONFIG, DEFAULT_CONFIG, "CONFIG");
    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_word(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_word(STATUS, 32'h0, "STATUS");
    expect_word(MATRIX_CYCLES, 32'h0, "MATRIX_CYCLES");
    expect_word(MAX_TURNAROUND, 32'h0, "MAX_TURNAROUND");
    check_counters(0, 0, 0, "after reset");

    // unmapped and misaligned addresses, other sizes
    foreach (unmapped[index]) begin
      read_word(unmapped[index], data, 1'b1);
      write_word(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    read_word(12'h00D, data, 1'b1);
    write_word(12'h00E, 32'h0, 1'b1);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        wait_result(queue_transfer(1'b1, NONSEQ, 1'b0, CONFIG, 3'(size), '0), result);
        if (result.resp !== 1'b1) begin
          fail($sformatf("read of size %0d not refused", size));
        end
        wait_result(queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'(size), 32'h0003_0101), result);
        if (result.resp !== 1'b1) begin
          fail($sformatf("write of size %0d not refused", size));
        end
      end
    end
    expect_word(CONFIG, DEFAULT_CONFIG, "CONFIG after refused writes");

    // read-only registers refuse writes and keep their value
    foreach (read_only[index]) begin
      write_word(read_only[index], 32'h5A5A_5A5A, 1'b1);
    end
    expect_word(ID, 32'h4A41_4445, "ID after a refused write");
    check_counters(0, 0, 0, "after refused writes");

    // idle, busy, sequential and unselected transfers, back to back with errors
    ids.push_back(queue_transfer(1'b1, IDLE, 1'b1, CONFIG, 3'b010, 32'hFFFF_FFFF));
    ids.push_back(queue_transfer(1'b1, BUSY, 1'b1, CONFIG, 3'b010, 32'hFFFF_FFFF));
    ids.push_back(queue_transfer(1'b0, NONSEQ, 1'b1, CONFIG, 3'b010, 32'hFFFF_FFFF));
    ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b0, 12'h01C, 3'b010, '0));
    ids.push_back(queue_transfer(1'b1, SEQ, 1'b0, ID, 3'b010, '0));
    ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, ID, 3'b010, '0));
    ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b0, ID, 3'b010, '0));
    foreach (ids[index]) begin
      wait_result(ids[index], result);
      if (index < 3 && (result.resp !== 1'b0 || result.waits != 0)) begin
        fail($sformatf("idle, busy or unselected transfer %0d got %b after %0d waits", index, result.resp, result.waits));
      end
      if ((index == 3 || index == 5) && result.resp !== 1'b1) begin
        fail($sformatf("refused transfer %0d got OKAY", index));
      end
      if ((index == 4 || index == 6) && (result.resp !== 1'b0 || result.rdata !== 32'h4A41_4445)) begin
        fail($sformatf("ID read %0d after an error got %b %h", index, result.resp, result.rdata));
      end
    end
    expect_word(CONFIG, DEFAULT_CONFIG, "CONFIG after idle and unselected writes");

    // writable registers and reserved bits
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_word(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    write_word(IRQ_ENABLE, 32'h0);
    write_word(CONTROL, 32'hFFFF_FFFE);
    expect_word(CONTROL, 32'h0, "CONTROL");
    for (int paths = 0; paths < 8; paths++) begin
      bit [31:0] value;
      int        stored;
      value = {$urandom()} & 32'hFFFF_FF00 | 32'(paths) | 32'hF8;
      stored = paths == 0 ? 1 : paths > 4 ? 4 : paths;
      write_word(CONFIG, value);
      config_history.push_back(config_word(value & 32'hFFFF_FF00 | 32'(stored)));
      written_at = $realtime;
      expect_word(CONFIG, value & 32'hFFFF_FF00 | 32'(stored), "CONFIG");
      wait_config_delivered(value & 32'hFFFF_FF00 | 32'(stored));
      if (delivered_at - written_at > DELIVERY_CYCLES * FABRIC_PERIOD) begin
        fail($sformatf("configuration took %0.1f ns to be delivered", delivered_at - written_at));
      end
    end
    write_word(CONFIG, DEFAULT_CONFIG);
    wait_config_delivered(DEFAULT_CONFIG);
  endtask

  // test: a read whose address phase meets a write's data phase
  task automatic test_read_after_write();
    int      write_id;
    int      read_id;
    result_t written;
    result_t result;
    bit [31:0] value;

    for (int round = 0; round < 8; round++) begin
      value = {$urandom()} & 32'hFFFF_FF00 | 32'd3;
      write_id = queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'b010, value);
      read_id = queue_transfer(1'b1, NONSEQ, 1'b0, CONFIG, 3'b010, '0);
      config_history.push_back(config_word(value));
      wait_result(write_id, written);
      wait_result(read_id, result);
      if (result.rdata !== value || result.resp !== 1'b0 || result.waits != 1) begin
        fail($sformatf("CONFIG read after write: %h after %0d waits, expected %h after 1", result.rdata, result.waits, value));
      end
    end

    // a read of another register sees the write's effect too
    write_id = queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'b010, 32'h1234_5602);
    config_history.push_back(config_word(32'h1234_5602));
    read_id = queue_transfer(1'b1, NONSEQ, 1'b0, STATUS, 3'b010, '0);
    wait_result(write_id, written);
    wait_result(read_id, result);
    if (result.rdata[1] !== 1'b1 || result.waits != 1) begin
      fail($sformatf("STATUS read after a CONFIG write: %h after %0d waits", result.rdata, result.waits));
    end

    write_id = queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_ENABLE, 3'b010, 32'h5);
    read_id = queue_transfer(1'b1, NONSEQ, 1'b0, IRQ_ENABLE, 3'b010, '0);
    wait_result(write_id, written);
    wait_result(read_id, result);
    if (result.rdata !== 32'h5 || result.waits != 1) begin
      fail($sformatf("IRQ_ENABLE read after write: %h after %0d waits", result.rdata, result.waits));
    end

    // a read after a refused write needs no wait
    write_id = queue_transfer(1'b1, NONSEQ, 1'b1, ID, 3'b010, 32'h0);
    read_id = queue_transfer(1'b1, NONSEQ, 1'b0, IRQ_ENABLE, 3'b010, '0);
    wait_result(write_id, written);
    wait_result(read_id, result);
    if (written.resp !== 1'b1 || result.rdata !== 32'h5 || result.waits != 0) begin
      fail($sformatf("read after a refused write: %b %h after %0d waits", written.resp, result.rdata, result.waits));
    end
    write_word(IRQ_ENABLE, 32'h0);
    write_word(CONFIG, DEFAULT_CONFIG);
    wait_config_delivered(DEFAULT_CONFIG);
  endtask

  // test: events, counters, figures and the interrupt
  task automatic test_events();
    bit [31:0] data;
    int        write_id;
    int        read_id;
    result_t   written;
    result_t   result;

    rebase();
    send_events(5, 2, 3, 3);
    send_back_to_back(40);
    send_events(7, 0, 1, 0);
    finish_matrix(0, 16'd10_417);
    finish_matrix(1, 16'd10_388);
    #0.1;
    eng_turnaround_max[0] = 4'd3;
    eng_turnaround_max[1] = 4'd4;
    settle();
    check_since_base("after bursts");
    expect_word(MATRIX_CYCLES, 32'd10_388, "MATRIX_CYCLES");
    expect_word(MAX_TURNAROUND, 32'd4, "MAX_TURNAROUND");
    expect_word(IRQ_STATUS, 32'h7, "IRQ_STATUS after events");
    if (irq !== 1'b0) begin
      fail("irq high with every source disabled");
    end

    // the interrupt follows status and enable
    write_word(IRQ_ENABLE, 32'h2);
    repeat (2) @(posedge fabric_clk);
    if (irq !== 1'b1) begin
      fail("irq low with a bad-frame event enabled");
    end
    write_word(IRQ_STATUS, 32'h2);
    repeat (2) @(posedge fabric_clk);
    if (irq !== 1'b0) begin
      fail("irq high after its status was cleared");
    end
    expect_word(IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing one bit");
    write_word(IRQ_STATUS, 32'h7);
    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");

    // clear counters, then read at once
    write_id = queue_transfer(1'b1, NONSEQ, 1'b1, CONTROL, 3'b010, 32'h1);
    read_id = queue_transfer(1'b1, NONSEQ, 1'b0, FRAMES_IN, 3'b010, '0);
    wait_result(write_id, written);
    wait_result(read_id, result);
    if (result.rdata !== 32'h0 || result.waits != 1) begin
      fail($sformatf("FRAMES_IN read after a clear: %h after %0d waits", result.rdata, result.waits));
    end
    rebase();

    // clears and counts meeting reports, with events flowing all the time
    fork
      begin
        for (int burst = 0; burst < 60; burst++) begin
          send_events($urandom_range(1, 6), $urandom_range(0, 3), $urandom_range(0, 2), $urandom_range(0, 4));
        end
      end
      begin
        for (int round = 0; round < 80; round++) begin
          write_word(IRQ_STATUS, {$urandom()} & 32'h7);
          repeat ($urandom_range(0, 3)) @(posedge fabric_clk);
          read_word(FRAMES_IN, data);
          if (data > sent_frames_in - base_frames_in) begin
            fail($sformatf("FRAMES_IN %0d above the %0d events sent", data, sent_frames_in - base_frames_in));
          end
        end
      end
    join
    settle();
    check_since_base("after flowing events");
    write_word(IRQ_STATUS, 32'h7);
    for (int round = 0; round < 40; round++) begin
      fork
        send_events($urandom_range(1, 4), 0, 0, 0);
        begin
          repeat ($urandom_range(0, 9)) @(posedge fabric_clk);
          write_word(CONTROL, 32'h1);
        end
      join
    end
    if (w1c_meets_event == 0 || clear_meets_report == 0) begin
      fail($sformatf("coincidences not reached: %0d clears met an event, %0d counter clears met a report",
                     w1c_meets_event, clear_meets_report));
    end
    settle();
    write_word(CONTROL, 32'h1);
    write_word(IRQ_STATUS, 32'h7);
    rebase();
    $display("events: %0d clears met an event, %0d counter clears met a report", w1c_meets_event, clear_meets_report);
  endtask

  // test: configuration with each reset alone and both together, in each
  // fabric cycle of a transfer
  task automatic test_config_resets();
    bit [31:0] value;
    bit [31:0] held;
    real       offset;
    held = DEFAULT_CONFIG;
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 12; cycle++) begin
        // From here on the core may hold only the old word, the new one or
        // the defaults.
        value = {~held[31:8], 5'd0, held[2:0] == 3'd1 ? 3'd4 : 3'd1};
        config_history.delete();
        config_history.push_back(config_word(held));
        config_history.push_back(config_word(value));
        config_history.push_back(config_word(DEFAULT_CONFIG));
        write_word(CONFIG, value);
        wait_config_launch();
        repeat (cycle) @(posedge fabric_clk);
        offset = $urandom_range(0, 2499) / 1000.0;
        #(offset);
        pulse_resets(kind != 1, kind != 0, core_reset_cycles,
                     FABRIC_RESET_CYCLES);
        if (kind != 0) begin
          value = DEFAULT_CONFIG;
        end
        wait_fabric_running();
        wait_config_delivered(value);
        expect_word(CONFIG, value, "CONFIG after reset");
        held = value;
      end
    end
  endtask

  int  bursts_taken = 0;
  int  bursts_dropped = 0;
  int  bursts_past_bound = 0;
  real oldest_dropped = 0.0;

  // A burst of frames-in events goes into the count after a launch, and the
  // reset comes a number of fabric cycles after the burst or after the launch
  // of the word that carries it.
  task automatic burst_across_reset(int kind, int cycle, bit after_launch);
    int unsigned count_before;
    int unsigned count_after;
    int unsigned burst;
    bit [31:0]   data;
    real         offset;
    realtime     last_event;
    real         age;

    read_word(FRAMES_IN, data);
    count_before = data;
    wait_report_launch();
    burst = $urandom_range(1, 5);
    send_frames_in_burst(burst, last_event);
    if (after_launch) begin
      wait_report_launch();
    end
    repeat (cycle) @(posedge fabric_clk);
    offset = $urandom_range(0, 2499) / 1000.0;
    #(offset);
    age = ($realtime - last_event) / core_period;
    pulse_resets(kind != 1, kind != 0, core_reset_cycles, FABRIC_RESET_CYCLES);
    wait_fabric_running();
    settle();
    read_word(FRAMES_IN, data);
    count_after = data;
    if (kind == 0) begin
      if (count_after == count_before) begin
        bursts_dropped++;
        if (age > oldest_dropped) begin
          oldest_dropped = age;
        end
      end else begin
        bursts_taken++;
      end
    end

    // events at least the loss bound before a core reset are counted
    if (kind == 0 && age >= event_loss_cycles) begin
      bursts_past_bound++;
      if (count_after != count_before + burst) begin
        fail($sformatf("core reset %0.1f core cycles after a burst of %0d: FRAMES_IN went from %0d to %0d",
                       age, burst, count_before, count_after));
      end
    end
    if (kind == 0 && count_after != count_before && count_after != count_before + burst) begin
      fail($sformatf("core reset: FRAMES_IN went from %0d to %0d with %0d in flight", count_before, count_after, burst));
    end
    if (kind != 0 && count_after != 0) begin
      fail($sformatf("fabric reset: FRAMES_IN %0d after release, from events before the reset", count_after));
    end
    if (kind != 0) begin
      write_word(IRQ_ENABLE, 32'h7);
    end
    write_word(IRQ_STATUS, 32'h7);
    sent_frames_in = sent_frames_in - burst + (count_after - count_before);
  endtask

  // test: events around resets, after odd and even counts

  task automatic test_event_resets();
    real offset;

    write_word(IRQ_ENABLE, 32'h7);
    for (int kind = 0; kind < 3; kind++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int cycle = 0; cycle < 12; cycle++) begin
          // a settled count, odd or even, then a quiet reset
          write_word(CONTROL, 32'h1);
          rebase();
          send_events(2 * $urandom_range(1, 3) + 1 - parity, parity, 1 - parity, 1);
          settle();
          check_since_base("before a quiet reset");
          write_word(IRQ_STATUS, 32'h7);
          repeat (cycle) @(posedge fabric_clk);
          offset = $urandom_range(0, 2499) / 1000.0;
          #(offset);
          pulse_resets(kind != 1, kind != 0, core_reset_cycles, FABRIC_RESET_CYCLES);
          wait_fabric_running();
          if (kind != 0) begin
            write_word(IRQ_ENABLE, 32'h7);
            rebase();
          end
          settle();
          check_since_base("after a quiet reset");
          expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after a quiet reset");
          if (irq !== 1'b0) begin
            fail("irq after a quiet reset");
          end

          // a burst still counting or in flight when the reset hits
          burst_across_reset(kind, cycle, 1'b0);
          burst_across_reset(kind, cycle, 1'b1);
        end
      end
    end
    write_word(IRQ_ENABLE, 32'h0);
    $display("events in flight at a core reset: %0d bursts taken, %0d dropped, the oldest %0.1f core cycles before the reset",
             bursts_taken, bursts_dropped, oldest_dropped);
    if (bursts_past_bound == 0) begin
      fail($sformatf("no burst came %0d core cycles or more before a core reset", event_loss_cycles));
    end
    $display("event-loss bound %0d core cycles: %0d bursts at least that old at a core reset",
             event_loss_cycles, bursts_past_bound);
  endtask

  // test: a data phase that spans a fabric reset
  task automatic test_transfer_across_reset();
    int      write_id;
    int      read_id;
    result_t written;
    result_t result;
    real     offset;

    for (int round = 0; round < 6; round++) begin
      write_word(IRQ_ENABLE, 32'h0);
      write_id = queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_ENABLE, 3'b010, 32'h3);
      read_id = queue_transfer(1'b1, NONSEQ, 1'b0, IRQ_ENABLE, 3'b010, '0);
      @(negedge fabric_clk);
      while (!(data_active && data_request.id == read_id)) begin
        @(negedge fabric_clk);
      end
      offset = $urandom_range(0, 2399) / 1000.0;
      #(offset);
      fork
        pulse_resets(1'b0, 1'b1, 0, FABRIC_RESET_CYCLES);
        wait_result(write_id, written);
        wait_result(read_id, result);
      join
      if (written.resp !== 1'b0) begin
        fail("write before the reset was refused");
      end
      if (result.resp !== 1'b1) begin
        fail($sformatf("read across a fabric reset ended with OKAY %h", result.rdata));
      end
      wait_fabric_running();
      expect_word(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      write_word(CONFIG, DEFAULT_CONFIG);
    end
  endtask

  // test: an event in every core cycle for a few microseconds, with the
  // status bits cleared now and then, so that events meet report launches at
  // many phases of the two clocks
  task automatic test_event_stream();
    bit streaming;
    settle();
    write_word(IRQ_STATUS, 32'h7);
    rebase();
    streaming = 1'b1;
    fork
      begin
        send_back_to_back(4000);
        streaming = 1'b0;
      end
      while (streaming) begin
        write_word(IRQ_STATUS, 32'h7);
        repeat ($urandom_range(0, 7)) @(posedge fabric_clk);
      end
    join
    settle();
    check_since_base("after an event stream");
    write_word(IRQ_STATUS, 32'h7);
  endtask

  // configurations of the core-release tests
  localparam logic [31:0] CONFIG_ONE_PATH   = 32'h0000_0801;
  localparam logic [31:0] CONFIG_FOUR_PATHS = 32'h0000_0804;

  int late_write_rounds = 0;
  int overlap_rounds = 0;
  int inside_rounds = 0;

  // next rising fabric edge strictly after a time
  function automatic realtime next_fabric_edge(realtime after);
    realtime first;
    first = fabric_phase + FABRIC_PERIOD / 2;
    return first + FABRIC_PERIOD * ($floor((after - first) / FABRIC_PERIOD) + 1);
  endfunction

  task automatic start_from_one_path();
    write_word(CONFIG, CONFIG_ONE_PATH);
    wait_config_delivered(CONFIG_ONE_PATH);
    expect_word(STATUS, 32'h0, "STATUS before the core reset");
  endtask

  // The core must never hold the one-path word again after the release, and
  // cfg_valid must first rise with the expected word.
  task automatic check_first_valid(logic [31:0] expected, string where);
    if (valid_awaited) begin
      fail($sformatf("cfg_valid did not rise after the core release %s", where));
    end else if (valid_config !== config_word(expected)) begin
      fail($sformatf("cfg_valid rose %0.3f ns after the core release %s with configuration %h, expected %h",
                     valid_rose_at - core_pin_released, where, valid_config, config_word(expected)));
    end
    if (stale_seen != 0) begin
      fail($sformatf("the core held the word sent before the release in %0d core cycles %s", stale_seen, where));
    end
    stale_armed = 1'b0;
    stale_seen = 0;
  endtask

  // test: a CONFIG write whose data phase ends 20 to 220 ps before
  // core_rst_n rises, so that the fabric stores it while the core leaves reset
  task automatic test_late_config();
    real     leads[5] = '{0.020, 0.070, 0.120, 0.173, 0.220};
    int      id;
    result_t result;
    realtime ended;
    config_history.push_back(config_word(CONFIG_ONE_PATH));
    config_history.push_back(config_word(CONFIG_FOUR_PATHS));
    foreach (leads[index]) begin
      for (int round = 0; round < 8; round++) begin
        start_from_one_path();
        @(posedge fabric_clk);
        #($urandom_range(0, 2499) / 1000.0);
        core_rst_n = 1'b0;
        #((core_reset_cycles + (round < 2 ? 0 : $urandom_range(1, 12))) * core_period);

        // A write alone has no wait state, so its data phase ends on the
        // edge after the one that opens it.
        id = queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'b010, CONFIG_FOUR_PATHS);
        @(negedge fabric_clk);
        while (!(data_active && data_request.id == id)) begin
          @(negedge fabric_clk);
        end
        @(posedge fabric_clk);
        ended = $realtime;
        #(leads[index]);
        stale_config = config_word(CONFIG_ONE_PATH);
        stale_armed = 1'b1;
        core_rst_n = 1'b1;
        wait_result(id, result);
        if (result.resp !== 1'b0 || result.waits != 0) begin
          fail($sformatf("late CONFIG write got %b after %0d waits", result.resp, result.waits));
        end
        wait_config_delivered(CONFIG_FOUR_PATHS);
        check_first_valid(CONFIG_FOUR_PATHS,
                          $sformatf("after a CONFIG write that ended %0.3f ns before it", core_pin_released - ended));
        late_write_rounds++;
      end
    end
  endtask

  // test: fabric_rst_n falls from 1 ns before core_rst_n rises to just after
  // the fabric's second edge after the rise, so the fabric never sees the
  // core out of reset before its own reset
  task automatic test_core_release_in_fabric_reset();
    real     offsets[9] = '{-1.0, -0.6, -0.2, 0.0, 0.4, 0.8, 1.2, -0.05, 0.05};
    real     offset;
    realtime release_at;
    for (int index = 0; index < 9; index++) begin
      for (int round = 0; round < 8; round++) begin
        start_from_one_path();
        @(posedge fabric_clk);
        #($urandom_range(0, 2499) / 1000.0);
        release_at = $realtime + (core_reset_cycles + (round < 2 ? 0 : $urandom_range(1, 12))) * core_period;

        // the last two offsets are taken from the second fabric edge
        offset = offsets[index];
        if (index >= 7) begin
          offset += next_fabric_edge(next_fabric_edge(release_at)) - release_at;
        end
        fork
          begin
            core_rst_n = 1'b0;
            #(release_at - $realtime);
            stale_config = config_word(CONFIG_ONE_PATH);
            stale_armed = 1'b1;
            core_rst_n = 1'b1;
          end
          begin
            #(release_at + offset - $realtime);
            pulse_resets(1'b0, 1'b1, 0, FABRIC_RESET_CYCLES);
          end
        join
        wait_fabric_running();
        wait_config_delivered(DEFAULT_CONFIG);
        check_first_valid(DEFAULT_CONFIG, $sformatf("with fabric_rst_n falling %0.3f ns after it", offset));
        if (!valid_awaited && valid_rose_at <= fabric_sync_released) begin
          fail($sformatf("cfg_valid rose %0.3f ns before the fabric left reset",
                         fabric_sync_released - valid_rose_at));
        end
        overlap_rounds++;
      end
    end
  endtask

  // test: the other order, a core reset asserted inside a fabric reset and
  // released before or after it
  task automatic test_core_reset_in_fabric_reset();
    real     starts[8] = '{0.0, 4.0, 8.0, 12.0, 16.0, 19.0, 22.0, 26.0};
    realtime fabric_at;
    foreach (starts[index]) begin
      for (int round = 0; round < 4; round++) begin
        start_from_one_path();
        @(posedge fabric_clk);
        #($urandom_range(0, 2499) / 1000.0);
        fabric_at = $realtime;
        fork
          pulse_resets(1'b0, 1'b1, 0, FABRIC_RESET_CYCLES);
          begin
            #(starts[index] + $urandom_range(0, 999) / 1000.0);
            core_rst_n = 1'b0;
            #(core_reset_cycles * core_period);
            stale_config = config_word(CONFIG_ONE_PATH);
            stale_armed = 1'b1;
            core_rst_n = 1'b1;
          end
        join
        wait_fabric_running();
        wait_config_delivered(DEFAULT_CONFIG);
        check_first_valid(DEFAULT_CONFIG, $sformatf("from a core reset asserted %0.3f ns into a fabric reset",
                                                    core_reset_asserted - fabric_at));
        if (!valid_awaited && valid_rose_at <= fabric_sync_released) begin
          fail($sformatf("cfg_valid rose %0.3f ns before the fabric left reset",
                         fabric_sync_released - valid_rose_at));
        end
        inside_rounds++;
      end
    end
  endtask

  // With +random_start the flip-flops that have no reset, and the two
  // requests until their first edge, start from random values instead of
  // unknown ones.
  initial begin
    logic [43:0] report_held;
    logic [26:0] config_held;
    logic [15:0] bits;
    if ($test$plusargs("random_start")) begin
      report_held = {$urandom(), $urandom()};
      config_held = $urandom();
      bits = $urandom();
      force u_dut.u_bus.data_phase = bits[0];
      force u_dut.u_bus.read_index = bits[4:1];
      force u_dut.u_bus.write_index = bits[8:5];
      force u_dut.u_core_reset_sync.first = bits[9];
      force u_dut.u_core_reset_sync.q = bits[10];
      force u_dut.u_config_handshake.held = config_held;
      force u_dut.u_config_handshake.acknowledge = bits[11];
      force u_dut.u_config_handshake.u_request_sync.first = bits[12];
      force u_dut.u_config_handshake.u_request_sync.q = bits[13];
      force u_dut.u_config_handshake.u_acknowledge_sync.first = bits[14];
      force u_dut.u_config_handshake.u_acknowledge_sync.q = bits[15];
      bits = $urandom();
      force u_dut.u_config_handshake.request = bits[5];
      force u_dut.u_report_handshake.request = bits[6];
      force u_dut.u_report_handshake.held = report_held;
      force u_dut.u_report_handshake.acknowledge = bits[0];
      force u_dut.u_report_handshake.u_request_sync.first = bits[1];
      force u_dut.u_report_handshake.u_request_sync.q = bits[2];
      force u_dut.u_report_handshake.u_acknowledge_sync.first = bits[3];
      force u_dut.u_report_handshake.u_acknowledge_sync.q = bits[4];
      #0.001;
      release u_dut.u_bus.data_phase;
      release u_dut.u_bus.read_index;
      release u_dut.u_bus.write_index;
      release u_dut.u_core_reset_sync.first;
      release u_dut.u_core_reset_sync.q;
      release u_dut.u_config_handshake.held;
      release u_dut.u_config_handshake.acknowledge;
      release u_dut.u_config_handshake.u_request_sync.first;
      release u_dut.u_config_handshake.u_request_sync.q;
      release u_dut.u_config_handshake.u_acknowledge_sync.first;
      release u_dut.u_config_handshake.u_acknowledge_sync.q;
      release u_dut.u_config_handshake.request;
      release u_dut.u_report_handshake.request;
      release u_dut.u_report_handshake.held;
      release u_dut.u_report_handshake.acknowledge;
      release u_dut.u_report_handshake.u_request_sync.first;
      release u_dut.u_report_handshake.u_request_sync.q;
      release u_dut.u_report_handshake.u_acknowledge_sync.first;
      release u_dut.u_report_handshake.u_acknowledge_sync.q;
      $display("random start: %h %h", report_held, config_held);
    end
  end

  // no output unknown once both domains have left the power-up reset
  initial begin
    wait (fabric_rst_sync_n === 1'b1 && core_rst_sync_n === 1'b1);
    #0.01;
    if ($isunknown({irq, ahb_hreadyout, ahb_hresp, ahb_hrdata, cfg_valid, cfg_max_paths,
                    cfg_rel_threshold, cfg_abs_floor})) begin
      fail("an output is unknown after the power-up reset");
    end
  end

  initial begin
    test_power_up();
    test_reset_bypass();
    test_map();
    test_read_after_write();
    test_events();
    test_config_resets();
    test_event_resets();
    test_transfer_across_reset();
    test_event_stream();
    test_late_config();
    test_core_release_in_fabric_reset();
    test_core_reset_in_fabric_reset();
    settle();
    if (torn_words != 0) begin
      fail($sformatf("%0d torn configuration words", torn_words));
    end
    if (checker_errors != 0) begin
      fail($sformatf("%0d protocol errors", checker_errors));
    end
    if (launches_checked == 0) begin
      fail("no report launch after a core reset was checked");
    end
    finish_event_latency();
    finish_release();
    $display("reset lengths: core %0d cycles of %0.3f ns, fabric %0d cycles; %0d first launches, least settle margin %0.3f ns",
             core_reset_cycles, core_period, FABRIC_RESET_CYCLES, launches_checked, least_settle_margin);
    $display("regs bench: %0d failures, %0d error responses, %0d wait cycles, core phase %0.3f ns, fabric phase %0.3f ns",
             failures, checker_error_responses, checker_wait_cycles, core_phase, fabric_phase);
    if (failures == 0) begin
      $display("PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "time-out");
  end

  // event latency monitors, placed after the tests so that the tests keep
  // their random sequences
  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    enter_quarantine();
  end

  always @(posedge core_clk) begin
    logic [2:0] inputs;
    inputs = {ev_frame_in, ev_frame_bad, ev_result_out};
    for (int counter = 0; counter < 3; counter++) begin
      if (inputs[2 - counter] === 1'b1) begin
        if (latency_quarantine || core_rst_n !== 1'b1 || fabric_rst_n !== 1'b1) begin
          events_left_out++;
          quarantine_activity = $realtime;
        end else begin
          counter_wait[counter].push_back(last_core_edge);
        end
      end
    end
    last_core_edge = $realtime;
  end

  // CLEAR_COUNTERS as seen on the bus: a write of bit 0 to CONTROL whose data
  // phase ends with OKAY at this edge
  bit          monitor_write_open = 1'b0;
  logic [11:0] monitor_write_addr;

  always @(posedge fabric_clk) begin
    bit          clear;
    realtime     edge_time;
    int unsigned count;
    int unsigned taken;
    logic [2:0]  irq_bits;
    edge_time = $realtime;
    clear = monitor_write_open && ahb_hready === 1'b1 && ahb_hresp === 1'b0
            && monitor_write_addr == CONTROL && ahb_hwdata[0] === 1'b1;
    if (ahb_hready === 1'b1) begin
      monitor_write_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1;
      monitor_write_addr = ahb_haddr;
    end
    #0.1;

    irq_bits = u_dut.registers[IRQ_STATUS >> 2][2:0];
    for (int counter = 0; counter < 3; counter++) begin
      count = u_dut.registers[(FRAMES_IN >> 2) + counter];
      if (!latency_quarantine) begin
        taken = clear ? count : count - counter_seen[counter];
        if (!clear && count < counter_seen[counter]) begin
          fail($sformatf("%s fell from %0d to %0d without a clear", COUNTER_NAMES[counter],
                         counter_seen[counter], count));
          taken = 0;
        end else if (taken > counter_wait[counter].size()) begin
          fail($sformatf("%s rose by %0d with %0d events pending", COUNTER_NAMES[counter],
                         taken, counter_wait[counter].size()));
          taken = counter_wait[counter].size();
        end

        // A bit that reads 0 when the counter shows the event must be set again.
        repeat (taken) begin
          irq_wait[counter].push_back(counter_wait[counter].pop_front());
        end
        if (irq_bits[irq_bit_of(counter)] === 1'b1) begin
          while (irq_wait[counter].size() > 0) begin
            record_latency(counter, irq_wait[counter].pop_front(), edge_time);
          end
        end
      end
      counter_seen[counter] = count;
    end

    // end of a quarantine
    if (core_rst_n !== 1'b1 || fabric_rst_n !== 1'b1 || core_rst_sync_n !== 1'b1 || fabric_rst_sync_n !== 1'b1) begin
      quarantine_activity = $realtime;
    end
    if (latency_quarantine && $realtime - quarantine_activity >= QUIET_CORE_CYCLES * core_period) begin
      latency_quarantine = 1'b0;
    end
  end

  // cfg_valid after each core release. s_axis_tready follows cfg_valid by
  // one core edge, so the ready time is the rise plus one core period.
  realtime     core_pin_released = 0.0;
  realtime     fabric_sync_released = 0.0;
  bit          valid_awaited = 1'b0;
  bit          valid_alone = 1'b0;
  realtime     valid_rose_at = 0.0;
  logic [26:0] valid_config;
  logic [26:0] stale_config;
  bit          stale_armed = 1'b0;
  int          stale_seen = 0;
  int          ready_measured = 0;
  real         ready_least = 1.0e6;
  real         ready_worst = 0.0;
  real         ready_least_any = 1.0e6;

  always @(posedge core_rst_n) begin
    core_pin_released = $realtime;
    valid_awaited = 1'b1;
    valid_alone = fabric_rst_n === 1'b1 && fabric_rst_sync_n === 1'b1;
  end

  always @(negedge fabric_rst_n) begin
    valid_alone = 1'b0;
  end

  always @(posedge fabric_rst_sync_n) begin
    fabric_sync_released = $realtime;
  end

  always @(posedge core_clk) begin
    realtime edge_time;
    real     ready_after;
    edge_time = $realtime;
    #0.1;
    if (core_rst_sync_n === 1'b1) begin
      if (stale_armed && {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths} === stale_config) begin
        stale_seen++;
      end
      if (valid_awaited && cfg_valid === 1'b1) begin
        valid_awaited = 1'b0;
        valid_rose_at = edge_time;
        valid_config = {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths};
        ready_after = edge_time + core_period - core_pin_released;
        if (ready_after < ready_least_any) begin
          ready_least_any = ready_after;
        end
        if (valid_alone) begin
          ready_measured++;
          if (ready_after < ready_least) begin
            ready_least = ready_after;
          end
          if (ready_after > ready_worst) begin
            ready_worst = ready_after;
          end
        end
      end
    end
  end

  // STATUS back to zero after a release of either reset while the other
  // domain is running, left out when a write or a reset comes first
  bit  status_core_on = 1'b0;
  bit  status_fabric_on = 1'b0;
  real status_core_from;
  real status_fabric_from;
  int  status_core_measured = 0;
  int  status_fabric_measured = 0;
  real status_core_worst = 0.0;
  real status_fabric_worst = 0.0;
  real status_core_worst_at = 0.0;
  real status_fabric_worst_at = 0.0;

  always @(posedge core_rst_n) begin
    status_core_on = fabric_rst_n === 1'b1 && fabric_rst_sync_n === 1'b1;
    status_core_from = $realtime;
  end

  always @(posedge fabric_rst_n) begin
    status_fabric_on = core_rst_n === 1'b1 && core_rst_sync_n === 1'b1;
    status_fabric_from = $realtime;
  end

  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    status_core_on = 1'b0;
    status_fabric_on = 1'b0;
  end

  always @(posedge fabric_clk) begin
    realtime edge_time;
    bit      write;
    edge_time = $realtime;
    write = fabric_rst_sync_n === 1'b1 && u_dut.write_config === 1'b1;
    #0.1;
    if (write) begin
      status_core_on = 1'b0;
      status_fabric_on = 1'b0;
    end
    if (fabric_rst_sync_n === 1'b1 && u_dut.registers[STATUS >> 2][1:0] === 2'b00) begin
      if (status_core_on) begin
        status_core_on = 1'b0;
        status_core_measured++;
        if (edge_time - status_core_from > status_core_worst) begin
          status_core_worst = edge_time - status_core_from;
          status_core_worst_at = status_core_from;
        end
      end
      if (status_fabric_on) begin
        status_fabric_on = 1'b0;
        status_fabric_measured++;
        if (edge_time - status_fabric_from > status_fabric_worst) begin
          status_fabric_worst = edge_time - status_fabric_from;
          status_fabric_worst_at = status_fabric_from;
        end
      end
    end
  end

  task automatic finish_release();
    if (late_write_rounds == 0 || overlap_rounds == 0 || inside_rounds == 0 || ready_measured == 0) begin
      fail("a core-release case was not reached");
    end
    $display("core release: %0d late writes, %0d fabric resets at the release, %0d core resets inside a fabric reset; s_axis_tready after a core release with the fabric running %0.3f to %0.3f ns over %0d, least of all %0.3f ns",
             late_write_rounds, overlap_rounds, inside_rounds, ready_least, ready_worst, ready_measured, ready_least_any);
    $display("status after release: core worst %0.3f ns over %0d for the release at %0.3f ns, fabric worst %0.3f ns over %0d for the release at %0.3f ns",
             status_core_worst, status_core_measured, status_core_worst_at,
             status_fabric_worst, status_fabric_measured, status_fabric_worst_at);
  endtask

endmodule
