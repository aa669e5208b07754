// Unit bench of jade_engine against vectors written by the model
module jade_engine_tb;

  localparam int TAG_BITS = 35;
  localparam int MATRIX_WORDS = 78;
  localparam int WORDS = 222;
  localparam int MAX_MATRICES = 8;
  localparam int TIMEOUT = 20000;
  localparam int PIVOT_WRITES = 3 + 2 * 22;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                idle;
  logic                load_valid = 1'b0;
  logic [1:0]          load_sel = '0;
  logic [6:0]          load_addr = '0;
  logic [17:0]         load_data = '0;
  logic                load_last = 1'b0;
  logic [5:0]          load_exp = '0;
  logic [TAG_BITS-1:0] load_tag = '0;
  logic                done;
  logic [5:0]          res_exp;
  logic [TAG_BITS-1:0] res_tag;
  logic                res_rd_en = 1'b0;
  logic [7:0]          res_addr0 = '0;
  logic [7:0]          res_addr1 = '0;
  logic [17:0]         res_data0;
  logic [17:0]         res_data1;
  logic                res_release = 1'b0;
  logic                cycles_valid;
  logic [15:0]         cycles;
  logic [3:0]          turnaround_max;

  always #1 clk = ~clk;

  jade_engine #(
    .ENGINE_ID (0),
    .TAG_BITS  (TAG_BITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .idle           (idle),
    .load_valid     (load_valid),
    .load_sel       (load_sel),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_last      (load_last),
    .load_exp       (load_exp),
    .load_tag       (load_tag),
    .done           (done),
    .res_exp        (res_exp),
    .res_tag        (res_tag),
    .res_rd_en      (res_rd_en),
    .res_addr0      (res_addr0),
    .res_addr1      (res_addr1),
    .res_data0      (res_data0),
    .res_data1      (res_data1),
    .res_release    (res_release),
    .cycles_valid   (cycles_valid),
    .cycles         (cycles),
    .turnaround_max (turnaround_max)
  );

  logic [31:0] load_words [MAX_MATRICES * MATRIX_WORDS];
  logic [17:0] expect_words [MAX_MATRICES * (WORDS + 1)];
  logic [25:0] pivot_writes [MAX_MATRICES * PIVOT_WRITES];
  int          errors = 0;
  int          count;
  int          turnaround_expected;
  string       load_file;
  string       expect_file;
  string       pivot_file;

  // cycles reported when done rises
  logic        done_before = 1'b0;
  int          cycles_seen;
  logic [15:0] cycles_reported;

  always @(posedge clk) begin
    done_before <= done;
    if (cycles_valid) begin
      cycles_seen++;
      cycles_reported = cycles;
      if (!(done && !done_before)) begin
        $error("cycles_valid away from the rise of done");
        errors++;
      end
    end
  end

  // inputs change on the falling edge, away from the flip-flops' edge
  // the first pivot's writes, one by one, against the model
  int trace_base;
  int trace_count;

  task automatic check_write(input logic [7:0] addr, input logic [17:0] data);
    if (trace_count < PIVOT_WRITES) begin
      if ({addr, data} !== {pivot_writes[trace_base + trace_count][25:18], pivot_writes[trace_base + trace_count][17:0]}) begin
        $error("first pivot write %0d: word %0d <= %h, model word %0d <= %h", trace_count, addr, data,
               pivot_writes[trace_base + trace_count][25:18], pivot_writes[trace_base + trace_count][17:0]);
        errors++;
      end
      trace_count++;
    end
  endtask

  // the next pivot's W2 writes overlap the lane's, so W2 counts only first
  always @(posedge clk) begin
    if (dut.write2_valid && dut.u_sequencer.angle_pending && trace_count < 3) begin
      check_write({1'b0, dut.write2_addr}, dut.write2_data);
    end
    if (dut.write_valid && trace_count >= 3) begin
      check_write(dut.write_addr0, dut.write_data0);
      check_write(dut.write_addr1, dut.write_data1);
    end
  end

  task automatic load_matrix(input int m);
    // a word for the other engine first, which must be ignored
    @(negedge clk);
    trace_base = m * PIVOT_WRITES;
    trace_count = 0;
    load_valid = 1'b1;
    load_sel = 2'd1;
    load_addr = 7'd0;
    load_data = 18'h2aaaa;
    for (int i = 0; i < MATRIX_WORDS; i++) begin
      @(negedge clk);
      load_sel = 2'd0;
      load_addr = load_words[m * MATRIX_WORDS + i][30:24];
      load_data = load_words[m * MATRIX_WORDS + i][23:6];
      load_exp = load_words[m * MATRIX_WORDS + i][5:0];
      load_tag = TAG_BITS'(m + 100);
      load_last = (i == MATRIX_WORDS - 1);
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  // Data is due two cycles after the address. Each read is followed by a
  // cycle without one, whose address names an eigenvector word, and the
  // operands must then read 0 rather than that word.
  task automatic check_results(input int m);
    int base;
    base = m * (WORDS + 1);
    for (int w = 0; w < WORDS; w += 2) begin
      @(negedge clk);
      res_rd_en = 1'b1;
      res_addr0 = 8'(w);
      res_addr1 = 8'(w + 1);
      @(negedge clk);
      res_rd_en = 1'b0;
      res_addr0 = 8'(MATRIX_WORDS + w % 144);
      res_addr1 = 8'(MATRIX_WORDS + (w + 1) % 144);
      @(negedge clk);
      res_addr0 = 8'hff;
      res_addr1 = 8'hff;
      if (res_data0 !== expect_words[base + w]) begin
        $error("matrix %0d word %0d: %h, model %h", m, w, res_data0, expect_words[base + w]);
        errors++;
      end
      if (res_data1 !== expect_words[base + w + 1]) begin
        $error("matrix %0d word %0d: %h, model %h", m, w + 1, res_data1, expect_words[base + w + 1]);
        errors++;
      end
      @(negedge clk);
      if (res_data0 !== 18'd0 || res_data1 !== 18'd0) begin
        $error("matrix %0d: read data %h %h after a cycle without a read", m, res_data0, res_data1);
        errors++;
      end
    end
    if (cycles_reported !== expect_words[base + WORDS][15:0]) begin
      $error("matrix %0d: %0d cycles, model %0d", m, cycles_reported, expect_words[base + WORDS]);
      errors++;
    end
    if (res_exp !== load_words[m * MATRIX_WORDS][5:0] || res_tag !== TAG_BITS'(m + 100)) begin
      $error("matrix %0d: exponent or tag not held", m);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("expect=%s", expect_file)
        || !$value$plusargs("pivot=%s", pivot_file) || !$value$plusargs("count=%d", count) || !$value$plusargs("turnaround=%d", turnaround_expected)) begin
      $fatal(1, "missing +load, +expect, +pivot, +count or +turnaround");
    end
    $readmemh(load_file, load_words);
    $readmemh(expect_file, expect_words);
    $readmemh(pivot_file, pivot_writes);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!idle || done || turnaround_max !== 4'd0) begin
      $error("not idle after reset");
      errors++;
    end

    for (int m = 0; m < count; m++) begin
      int waited;
      cycles_seen = 0;
      load_matrix(m);
      if (idle) begin
        $error("matrix %0d: still idle after its load", m);
        errors++;
      end
      waited = 0;
      while (!done && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (!done) begin
        $fatal(1, "matrix %0d: no done after %0d cycles", m, TIMEOUT);
      end
      check_results(m);
      if (trace_count != PIVOT_WRITES) begin
        $error("matrix %0d: %0d first-pivot writes seen", m, trace_count);
        errors++;
      end
      if (cycles_seen != 1) begin
        $error("matrix %0d: cycles reported %0d times", m, cycles_seen);
        errors++;
      end
      if (turnaround_max !== 4'(turnaround_expected)) begin
        $error("turnaround %0d, model %0d", turnaround_max, turnaround_expected);
        errors++;
      end
      $display("matrix %0d: %0d cycles, turnaround %0d", m, cycles_reported, turnaround_max);
      @(negedge clk);
      res_release = 1'b1;
      @(negedge clk);
      res_release = 1'b0;
      @(negedge clk);
      if (!idle || done) begin
        $error("matrix %0d: not idle after release", m);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS %0d matrices", count);
    end else begin
      $error("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
