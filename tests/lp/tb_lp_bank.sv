// Bench of the bank wrapper with gated read and write clocks
`timescale 1ns/1ps

module tb_lp_bank;

  localparam int WORDS = 32;
  localparam real CORE_HALF_NS = 0.476;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam int CORE_RESET_CYCLES = 10;

  logic clk = 1'b0;
  real  half_ns = CORE_HALF_NS;

  always #(half_ns) clk = ~clk;

  // design under test
  logic        scan_en = 1'b0;
  logic        rd_en;
  logic [4:0]  rd_addr = '0;
  logic [45:0] rd_data;
  logic        wr_en;
  logic [4:0]  wr_addr = '0;
  logic [45:0] wr_data = '0;

  jade_bank dut (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // Requests come from a unit with an asynchronous reset, so its enables
  // fall as soon as the reset is asserted, at any point of the cycle.
  logic read_request = 1'b0;
  logic write_request = 1'b0;
  logic requester_rst_n = 1'b1;

  assign rd_en = read_request & requester_rst_n;
  assign wr_en = write_request & requester_rst_n;

  // errors by case
  // The first errors of each kind are printed, so that a scoreboard error
  // still shows behind a flood of clock edge errors.
  string  case_name = "preload";
  int     errors = 0;
  int     case_errors = 0;
  int     errors_by_kind [string];
  longint cycle = 0;

  task automatic fail(string kind, string text);
    errors++;
    case_errors++;
    if (!errors_by_kind.exists(kind)) begin
      errors_by_kind[kind] = 0;
    end
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= 20) begin
      $display("ERROR %s in %s at cycle %0d: %s", kind, case_name, cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference model and scoreboard
  // The model samples the ports at every edge. A read takes the word from
  // before a write of the same edge, the wrapper's register gives it out one
  // edge later, and it must then hold until the next read's word arrives.
  logic [45:0] model [WORDS];
  logic [45:0] model_macro_out = 'x;
  logic [45:0] model_rd_data = 'x;
  int          macro_out_addr = -1;
  int          rd_data_addr = -1;
  int          writes_seen = 0;

  always @(posedge clk) begin : reference
    if (!$isunknown(model_rd_data) && rd_data !== model_rd_data) begin
      fail("scoreboard", $sformatf("rd_data %h, expected %h from the read of address %0d", rd_data,
                                   model_rd_data, rd_data_addr));
    end
    model_rd_data = model_macro_out;
    rd_data_addr = macro_out_addr;
    if (rd_en === 1'b1) begin
      if (wr_en === 1'b1 && wr_addr == rd_addr) begin
        fail("bench", "read and write of one address in one cycle");
      end
      model_macro_out = model[rd_addr];
      macro_out_addr = rd_addr;
    end
    if (wr_en === 1'b1) begin
      model[wr_addr] = wr_data;
      writes_seen++;
    end
  end

  // Every read is counted when its word reaches rd_data, two edges after
  // rd_en, whether or not it differs from the word before.
  int reads_issued = 0;
  int reads_due = 0;
  logic [1:0] read_pipe = '0;

  always @(posedge clk) begin : read_count
    if (read_pipe[1]) begin
      reads_due++;
    end
    read_pipe = {read_pipe[0], rd_en === 1'b1};
    if (rd_en === 1'b1) begin
      reads_issued++;
    end
  end

  // clock edge check
  // Each macro clock pin must see exactly one edge in a cycle whose edge its
  // port is enabled at, or in which scan_en is high, and none otherwise. The
  // count runs from one falling edge of clk to the next.
  int rclk_edges = 0;
  int wclk_edges = 0;
  bit rclk_expected = 1'b0;
  bit wclk_expected = 1'b0;
  bit edge_window = 1'b0;

  always @(posedge dut.u_macro.rclk) rclk_edges++;
  always @(posedge dut.u_macro.wclk) wclk_edges++;

  always @(posedge clk) begin
    rclk_expected = rd_en === 1'b1 || scan_en === 1'b1;
    wclk_expected = wr_en === 1'b1 || scan_en === 1'b1;
  end

  always @(negedge clk) begin : edge_check
    if (edge_window) begin
      if (rclk_edges != int'(rclk_expected)) begin
        fail("clock edge", $sformatf("rclk had %0d edges, expected %0d (rd_en or scan_en at the edge %b)",
                                     rclk_edges, int'(rclk_expected), rclk_expected));
      end
      if (wclk_edges != int'(wclk_expected)) begin
        fail("clock edge", $sformatf("wclk had %0d edges, expected %0d (wr_en or scan_en at the edge %b)",
                                     wclk_edges, int'(wclk_expected), wclk_expected));
      end
    end
    rclk_edges = 0;
    wclk_edges = 0;
    edge_window = 1'b1;
  end

  // stimulus
  function automatic logic [45:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // One cycle of requests, driven a little after the edge, as a register
  // would. Address and data pins of an idle port take random values.
  task automatic step(bit read, int read_addr, bit write, int write_addr, logic [45:0] data);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    read_request = read;
    rd_addr = read ? 5'(read_addr) : 5'($urandom);
    write_request = write;
    wr_addr = write ? 5'(write_addr) : 5'($urandom);
    wr_data = write ? data : random_word();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 0, 1'b0, 0, '0);
  endtask

  task automatic write_word(int addr, logic [45:0] data);
    step(1'b0, 0, 1'b1, addr, data);
  endtask

  task automatic read_word(int addr);
    step(1'b1, addr, 1'b0, 0, '0);
  endtask

  // Random requests, each port enabled with the given percentage. A read
  // and a write in one cycle always go to different addresses.
  task automatic random_traffic(int cycles, int read_percent, int write_percent);
    bit read;
    bit write;
    int read_addr;
    int write_addr;
    repeat (cycles) begin
      read = $urandom_range(99) < read_percent;
      write = $urandom_range(99) < write_percent;
      read_addr = $urandom_range(WORDS - 1);
      write_addr = $urandom_range(WORDS - 1);
      if (read && write && read_addr == write_addr) begin
        write_addr = (write_addr + 1 + $urandom_range(WORDS - 2)) % WORDS;
      end
      step(read, read_addr, write, write_addr, random_word());
    end
  endtask

  // reads every word back to back, so that no write is found lost or stale
  task automatic read_back();
    for (int a = 0; a < WORDS; a++) begin
      read_word(a);
    end
    idle(3);
  endtask

  int reads_before = 0;
  int writes_before = 0;

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    reads_before = reads_due;
    writes_before = writes_seen;
  endtask

  task automatic end_case(string figures = "");
    idle(3);
    $display("CASE %s %s: %0d reads checked, %0d writes, %0d errors %s", case_name,
             case_errors == 0 ? "pass" : "FAIL", reads_due - reads_before, writes_seen - writes_before,
             case_errors, figures);
  endtask

  // cases
  task automatic case_back_to_back();
    begin_case("back_to_back");
    for (int a = 0; a < WORDS; a++) begin
      write_word(a, random_word());
    end
    for (int a = 0; a < WORDS; a++) begin
      read_word(a);
    end
    // a read and a write in every cycle, the write half the bank away
    for (int a = 0; a < WORDS; a++) begin
      step(1'b1, a, 1'b1, (a + WORDS / 2) % WORDS, random_word());
    end
    // the word written in one cycle is read in the next
    for (int a = 0; a < WORDS; a++) begin
      step(1'b1, (a + WORDS - 1) % WORDS, 1'b1, a, random_word());
    end
    random_traffic(600, 90, 90);
    read_back();
    end_case();
  endtask

  task automatic case_idle_read();
    begin_case("idle_read");
    idle(600);
    read_word(7);
    idle(400);
    write_word(7, random_word());
    read_word(7);
    idle(300);
    step(1'b1, 3, 1'b1, 4, random_word());
    idle(250);
    read_word(4);
    read_word(4);
    idle(2);
    end_case();
  endtask

  // A write and a read of one address with the gates closed in between,
  // first with both ports idle and then with the other port busy.
  task automatic case_gated_gap();
    int gaps[] = '{1, 2, 3, 4, 7, 31, 250};
    begin_case("gated_gap");
    foreach (gaps[g]) begin
      write_word(11, random_word());
      idle(gaps[g]);
      read_word(11);
      idle(2);
      read_word(20);
      for (int i = 0; i < gaps[g]; i++) begin
        step(1'b0, 0, 1'b1, i % 8, random_word());
      end
      read_word(20);
      write_word(20, random_word());
      for (int i = 0; i < gaps[g]; i++) begin
        read_word(24 + i % 8);
      end
      read_word(20);
    end
    read_back();
    end_case();
  endtask

  // The requesting unit is reset in the middle of back-to-back traffic, at
  // a random point of the cycle, for the core reset's minimum length. The
  // release comes just after an edge, and the first cycle after it holds a
  // read of a word written just before the reset and a write.
  int resets_in_clock_low = 0;
  int resets_in_clock_high = 0;

  task automatic case_reset();
    int last_write_addr;
    begin_case("reset");
    for (int r = 0; r < 24; r++) begin
      random_traffic($urandom_range(5, 40), 80, 80);
      last_write_addr = $urandom_range(WORDS - 1);
      write_word(last_write_addr, random_word());
      fork
        begin
          #($urandom_range(100, 2 * int'(CORE_HALF_NS * 1000.0) - 100) / 1000.0);
          if (clk) begin
            resets_in_clock_high++;
          end else begin
            resets_in_clock_low++;
          end
          requester_rst_n = 1'b0;
        end
        random_traffic(CORE_RESET_CYCLES + 2, 90, 90);
      join
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      requester_rst_n = 1'b1;
      read_request = 1'b1;
      rd_addr = 5'(last_write_addr);
      write_request = 1'b1;
      wr_addr = 5'((last_write_addr + 1) % WORDS);
      wr_data = random_word();
      random_traffic($urandom_range(2, 20), 80, 80);
    end
    read_back();
    if (resets_in_clock_low == 0 || resets_in_clock_high == 0) begin
      fail("bench", "the resets did not cover both phases of the clock");
    end
    end_case($sformatf("(24 resets, %0d with clk low and %0d with clk high)", resets_in_clock_low,
                       resets_in_clock_high));
  endtask

  // In scan shift the gates pass every edge. Idle ports see random address
  // and data pins and must change nothing, an enabled port works as usual,
  // and once scan_en falls the gates close again. scan_en changes at a
  // random point of the cycle.
  task automatic case_scan();
    begin_case("scan");
    random_traffic(100, 60, 60);
    idle(2);
    #($urandom_range(50, 800) / 1000.0);
    scan_en = 1'b1;
    idle(2);
    half_ns = SCAN_HALF_NS;
    idle(200);
    random_traffic(60, 50, 50);
    idle(20);
    half_ns = CORE_HALF_NS;
    idle(2);
    #($urandom_range(50, 800) / 1000.0);
    scan_en = 1'b0;
    idle(50);
    random_traffic(200, 30, 30);
    read_back();
    end_case();
  endtask

  task automatic case_random();
    begin_case("random");
    for (int burst = 0; burst < 40; burst++) begin
      random_traffic($urandom_range(1, 80), $urandom_range(100), $urandom_range(100));
      idle($urandom_range(0, 60));
    end
    read_back();
    end_case();
  endtask

  // run
  string selected;

  function automatic bit wanted(string name);
    return selected == "" || selected == name;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "";
    end
    for (int a = 0; a < WORDS; a++) begin
      model[a] = 'x;
    end
    idle(4);
    // every word written once, so that no read returns unknown data
    for (int a = 0; a < WORDS; a++) begin
      write_word(a, random_word());
    end
    idle(3);
    if (wanted("back_to_back")) case_back_to_back();
    if (wanted("idle_read")) case_idle_read();
    if (wanted("gated_gap")) case_gated_gap();
    if (wanted("reset")) case_reset();
    if (wanted("scan")) case_scan();
    if (wanted("random")) case_random();
    idle(4);
    if (reads_due != reads_issued) begin
      fail("scoreboard", $sformatf("%0d reads issued, %0d reached rd_data", reads_issued, reads_due));
    end
    foreach (errors_by_kind[kind]) begin
      $display("errors of kind %s: %0d", kind, errors_by_kind[kind]);
    end
    if (errors == 0 && reads_due > 0) begin
      $display("PASS bank: %0d reads checked, %0d writes", reads_due, writes_seen);
    end else begin
      $error("FAIL bank: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL bank: time-out in %s", case_name);
    $finish;
  end

endmodule
