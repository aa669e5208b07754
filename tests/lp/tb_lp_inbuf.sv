// Input buffer with a gated memory clock, against a model of the 256x64 single-port SRAM
`timescale 1ns/1ps

module tb_lp_inbuf;

  localparam int WORDS = 256;
  localparam int FRAME_WORDS = 192;
  localparam int IDLE_CYCLES = 400;
  localparam int STAND_IN_RESET_CYCLES = 4;
  localparam real CORE_HALF_NS = 0.476;
  localparam real SCAN_HALF_NS = 5.0;

  logic clk = 1'b0;
  real  half_ns = CORE_HALF_NS;

  always #(half_ns) clk = ~clk;

  // design under test
  logic        scan_en = 1'b0;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;

  jade_inbuf dut (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // stimulus, from the case tasks or from the frame stand-in
  bit          use_stand_in = 1'b0;
  logic        task_wr_en = 1'b0;
  logic [7:0]  task_wr_addr = '0;
  logic [63:0] task_wr_data = '0;
  logic        task_rd_en = 1'b0;
  logic [7:0]  task_rd_addr = '0;
  logic        stand_in_wr_en;
  logic [7:0]  stand_in_wr_addr;
  logic [63:0] stand_in_wr_data;
  logic        stand_in_rd_en;
  logic [7:0]  stand_in_rd_addr;
  logic        stand_in_rst_n = 1'b0;
  bit          stand_in_run = 1'b0;
  logic        stand_in_reading;
  logic [7:0]  stand_in_count;
  int          stand_in_first_access = -1;
  longint      stand_in_release_cycle = 0;

  assign wr_en   = use_stand_in ? stand_in_wr_en : task_wr_en;
  assign wr_addr = use_stand_in ? stand_in_wr_addr : task_wr_addr;
  assign wr_data = use_stand_in ? stand_in_wr_data : task_wr_data;
  assign rd_en   = use_stand_in ? stand_in_rd_en : task_rd_en;
  assign rd_addr = use_stand_in ? stand_in_rd_addr : task_rd_addr;

  // errors and case bookkeeping
  string  case_name = "start";
  int     errors = 0;
  int     case_errors = 0;
  int     case_reads = 0;
  int     case_writes = 0;
  longint cycle = 0;

  function automatic void fail(string kind, string text);
    errors++;
    case_errors++;
    if (errors <= 40) begin
      $display("ERROR %s, cycle %0d, case %s: %s", kind, cycle, case_name, text);
    end
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Reference model: the SRAM writes at the edge that ends a cycle with
  // wr_en and reads at the edge that ends a cycle with rd_en. A write leaves
  // its output as it was, and the wrapper registers the output once more, so
  // the word read in cycle t is on rd_data in cycle t + 2 and stays there
  // until the next read's.
  logic [63:0] model_memory [WORDS];
  bit          model_known [WORDS];
  logic [63:0] model_macro = '0;
  bit          model_macro_known = 1'b0;
  bit          model_macro_new = 1'b0;
  logic [63:0] model_data = '0;
  bit          model_data_known = 1'b0;
  bit          model_data_new = 1'b0;

  // gated clock edges counted at the macro's pin, and the edges expected
  bit checks_on = 1'b0;
  int clock_edges = 0;
  int clock_edges_expected = 0;

  always @(posedge dut.u_macro.clk) clock_edges++;

  initial begin
    for (int a = 0; a < WORDS; a++) begin
      model_known[a] = 1'b0;
    end
  end

  always @(posedge clk) begin : monitor
    cycle++;

    // scoreboard on rd_data as it stands before this edge
    if (model_data_known && rd_data !== model_data) begin
      fail("scoreboard", $sformatf("rd_data %h, expected %h %s", rd_data, model_data,
                                   model_data_new ? "from the read two cycles back" : "held from an earlier read"));
    end
    if (model_data_known && model_data_new) begin
      case_reads++;
    end

    if ($isunknown({scan_en, rd_en, wr_en})) begin
      fail("stimulus", "unknown enable");
    end
    if (rd_en && wr_en) begin
      fail("stimulus", "read and write in one cycle");
    end
    if (checks_on) begin
      clock_edges_expected += int'(rd_en || wr_en || scan_en);
    end
    if (use_stand_in && stand_in_first_access < 0 && (rd_en || wr_en)) begin
      stand_in_first_access = int'(cycle - stand_in_release_cycle);
    end

    model_data = model_macro;
    model_data_known = model_macro_known;
    model_data_new = model_macro_new;
    model_macro_new = 1'b0;
    if (wr_en) begin
      case_writes++;
      model_memory[wr_addr] = wr_data;
      model_known[wr_addr] = 1'b1;
    end else if (rd_en) begin
      model_macro_new = 1'b1;
      model_macro = model_memory[rd_addr];
      model_macro_known = model_known[rd_addr];
    end
  end

  // The edge of an enabled cycle has reached the macro by the falling edge.
  always @(negedge clk) begin : edge_check
    if (checks_on && clock_edges != clock_edges_expected) begin
      fail("macro clock", $sformatf("%0d edges at the macro's clk, %0d expected from wr_en, rd_en and scan_en",
                                    clock_edges, clock_edges_expected));
      clock_edges_expected = clock_edges;
    end
  end

  // Frame stand-in: writes a frame one word a cycle, as the stream input
  // does, and reads it back one word a cycle from the next cycle on, as the
  // covariance unit does. Its reset is asynchronous, so the enables can fall
  // in either phase of the clock, and a reset starts a new frame.
  always_ff @(posedge clk or negedge stand_in_rst_n) begin
    if (!stand_in_rst_n) begin
      stand_in_wr_en   <= 1'b0;
      stand_in_wr_addr <= '0;
      stand_in_wr_data <= '0;
      stand_in_rd_en   <= 1'b0;
      stand_in_rd_addr <= '0;
      stand_in_reading <= 1'b0;
      stand_in_count   <= '0;
    end else begin
      stand_in_wr_en   <= stand_in_run && !stand_in_reading;
      stand_in_wr_addr <= stand_in_count;
      stand_in_wr_data <= random_word();
      stand_in_rd_en   <= stand_in_run && stand_in_reading;
      stand_in_rd_addr <= stand_in_count;
      if (stand_in_run) begin
        if (stand_in_count == 8'(FRAME_WORDS - 1)) begin
          stand_in_count   <= '0;
          stand_in_reading <= !stand_in_reading;
        end else begin
          stand_in_count <= stand_in_count + 8'd1;
        end
      end
    end
  end

  // case tasks drive the ports for one cycle and wait for its edge
  task automatic drive(bit write, int write_address, logic [63:0] data, bit read, int read_address);
    task_wr_en   <= write;
    task_wr_addr <= write ? 8'(write_address) : 8'($urandom);
    task_wr_data <= write ? data : random_word();
    task_rd_en   <= read;
    task_rd_addr <= read ? 8'(read_address) : 8'($urandom);
    @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive(1'b0, 0, '0, 1'b0, 0);
    end
  endtask

  task automatic write_word(int address);
    drive(1'b1, address, random_word(), 1'b0, 0);
  endtask

  task automatic read_word(int address);
    drive(1'b0, 0, '0, 1'b1, address);
  endtask

  task automatic write_all();
    for (int a = 0; a < WORDS; a++) begin
      write_word(a);
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < WORDS; a++) begin
      read_word(a);
    end
    idle(2);
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_errors = 0;
    case_reads = 0;
    case_writes = 0;
  endtask

  task automatic end_case(string figures);
    $display("CASE %s %s: %0d reads checked, %0d writes, %0d errors %s",
             case_name, case_errors == 0 ? "pass" : "FAIL", case_reads, case_writes, case_errors, figures);
  endtask

  // cases
  task automatic case_back_to_back();
    int address;
    start_case("back_to_back");
    write_all();
    read_all();

    // a read of a word in the cycle after its write, and a write in the cycle after its read
    for (int n = 0; n < 32; n++) begin
      address = $urandom_range(WORDS - 1);
      write_word(address);
      read_word(address);
      write_word(address);
      read_word(address);
      read_word((address + 1) % WORDS);
    end

    // one side or the other in every cycle
    for (int n = 0; n < 400; n++) begin
      address = $urandom_range(WORDS - 1);
      if ($urandom_range(1)) begin
        write_word(address);
      end else begin
        read_word(address);
      end
    end
    read_all();
    end_case("");
  endtask

  task automatic case_idle_read();
    int address;
    start_case("idle_read");
    idle(IDLE_CYCLES);
    read_word($urandom_range(WORDS - 1));
    idle(IDLE_CYCLES);
    address = $urandom_range(WORDS - 1);
    write_word(address);
    read_word(address);
    idle(2);
    end_case($sformatf("(idle gaps of %0d cycles)", IDLE_CYCLES));
  endtask

  task automatic case_gated_gap();
    int gaps[7] = '{1, 2, 3, 4, 17, 100, 300};
    int address;
    start_case("gated_gap");
    foreach (gaps[g]) begin
      address = $urandom_range(WORDS - 1);
      write_word(address);
      idle(gaps[g]);
      read_word(address);
      idle(gaps[g]);
      write_word(address);
      read_word((address + 1) % WORDS);
      idle(gaps[g]);
      read_word(address);
      idle(2);
    end
    end_case("(gaps of 1 to 300 cycles)");
  endtask

  // The stand-in's reset falls once while it writes, in the clock's high
  // phase, and once while it reads, in the low phase. It rises just after an
  // edge, and the stand-in writes a new frame from the first cycle after
  // that edge.
  task automatic case_reset_mid_sequence();
    real   offsets_ns[2] = '{0.2, 0.7};
    string phases[2] = '{"high", "low"};
    string sides[2] = '{"writing", "reading"};
    string report = "";
    start_case("reset_mid_sequence");
    use_stand_in <= 1'b1;
    stand_in_run <= 1'b1;
    stand_in_rst_n <= 1'b1;
    foreach (offsets_ns[r]) begin
      repeat ($urandom_range(60, 150)) @(posedge clk);
      while (stand_in_reading !== 1'(r)) begin
        @(posedge clk);
      end
      repeat ($urandom_range(20, 120)) @(posedge clk);
      #(offsets_ns[r]);
      if (!(r == 0 ? stand_in_wr_en : stand_in_rd_en)) begin
        fail("bench", $sformatf("the stand-in's reset did not meet it %s", sides[r]));
      end
      stand_in_rst_n = 1'b0;
      repeat (STAND_IN_RESET_CYCLES) @(posedge clk);
      #0.1;
      stand_in_rst_n = 1'b1;
      stand_in_release_cycle = cycle;
      stand_in_first_access = -1;
      repeat (4) @(posedge clk);
      report = {report, $sformatf(" reset %0d while %s in the %s phase, first write at edge %0d after release;",
                                  r, sides[r], phases[r], stand_in_first_access)};
      if (stand_in_first_access != 2) begin
        fail("bench", "the stand-in did not write in the first cycle after its reset");
      end
    end
    repeat (2 * FRAME_WORDS + 10) @(posedge clk);
    stand_in_run <= 1'b0;
    repeat (3) @(posedge clk);
    use_stand_in <= 1'b0;
    stand_in_rst_n <= 1'b0;
    read_all();
    end_case(report);
  endtask

  // In scan shift the gate passes every edge, at the 100 MHz shift clock.
  // The enables are low at first, then random as the scan chains would leave
  // them. scan_en changes at a random point of a cycle.
  task automatic case_scan_shift();
    int address;
    start_case("scan_shift");
    #($urandom_range(50, 850) / 1000.0);
    scan_en = 1'b1;
    idle(2);
    half_ns = SCAN_HALF_NS;
    idle(200);
    for (int n = 0; n < 100; n++) begin
      address = $urandom_range(WORDS - 1);
      case ($urandom_range(5))
        0: write_word(address);
        1: read_word(address);
        default: idle(1);
      endcase
    end
    idle(2);
    half_ns = CORE_HALF_NS;
    idle(2);
    #($urandom_range(50, 850) / 1000.0);
    scan_en = 1'b0;
    idle(100);
    read_all();
    write_all();
    read_all();
    end_case($sformatf("(%0d edges at the macro's clk in all cases)", clock_edges));
  endtask

  initial begin
    $display("input buffer wrapper bench, seed from the simulator");
    idle(3);
    @(negedge clk);
    clock_edges_expected = clock_edges;
    checks_on = 1'b1;
    @(posedge clk);
    case_back_to_back();
    case_idle_read();
    case_gated_gap();
    case_reset_mid_sequence();
    case_scan_shift();
    if (errors == 0) begin
      $display("PASS input buffer wrapper, %0d cycles", cycle);
    end else begin
      $error("FAIL input buffer wrapper, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $error("FAIL input buffer wrapper, time-out in case %s", case_name);
    $finish;
  end

endmodule
