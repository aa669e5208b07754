// Engine register file, matrix and eigenvector words in flip-flops.
// Every word is written through its own clock gate, so the write ports cost an
// AND-OR per bit and no hold mux. Reads go through one-hot selects registered
// a cycle ahead, and the first level of each read tree is local to a matrix
// row or an eigenvector column.
module jade_engine_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vector_init,

  // R0 and R1
  input  logic        read_enable,
  input  logic [7:0]  read_addr0,
  input  logic [7:0]  read_addr1,
  output logic [17:0] read_data0,
  output logic [17:0] read_data1,

  // R2, R3 and R4
  input  logic [11:0] p_select,
  input  logic [11:0] q_select,
  input  logic        angle_capture,
  output logic [17:0] pp_data,
  output logic [17:0] qq_data,
  output logic [17:0] pq_data,

  // W0 and W1
  input  logic        write0_valid,
  input  logic [7:0]  write0_addr,
  input  logic [17:0] write0_data,
  input  logic        write1_valid,
  input  logic [7:0]  write1_addr,
  input  logic [17:0] write1_data,

  // W2
  input  logic        write2_valid,
  input  logic [6:0]  write2_addr,
  input  logic [17:0] write2_data
);

  localparam int SIZE = 12;
  localparam int MATRIX_WORDS = 78;
  localparam int VECTOR_WORDS = 144;
  localparam int WORDS = MATRIX_WORDS + VECTOR_WORDS;
  localparam int GROUPS = 2 * SIZE;

  function automatic int entry(input int row, input int col);
    return 12 * row - row * (row - 1) / 2 + (col - row);
  endfunction

  function automatic int group_of(input int word);
    int row;
    row = 0;
    if (word >= MATRIX_WORDS) begin
      return SIZE + (word - MATRIX_WORDS) / SIZE;
    end
    for (int r = 1; r < SIZE; r++) begin
      if (word >= entry(r, r)) begin
        row = r;
      end
    end
    return row;
  endfunction

  logic [WORDS-1:0][17:0] word_value;

  // write decode
  logic [WORDS-1:0] write0_hit;
  logic [WORDS-1:0] write1_hit;
  logic [MATRIX_WORDS-1:0] write2_hit;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      write0_hit[w] = write0_valid && (write0_addr == 8'(w));
      write1_hit[w] = write1_valid && (write1_addr == 8'(w));
    end
    for (int w = 0; w < MATRIX_WORDS; w++) begin
      write2_hit[w] = write2_valid && (write2_addr == 7'(w));
    end
  end

  // matrix words
  for (genvar w = 0; w < MATRIX_WORDS; w++) begin : matrix_words
    logic        gclk;
    logic        write_enable;
    logic [17:0] write_data;
    logic [17:0] value;

    assign write_enable = write0_hit[w] | write1_hit[w] | write2_hit[w];
    assign write_data = ({18{write0_hit[w]}} & write0_data)
                      | ({18{write1_hit[w]}} & write1_data)
                      | ({18{write2_hit[w]}} & write2_data);

    jade_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // During reset the gate is open and no port hits, so the word clears.
    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign word_value[w] = value;
  end

  // eigenvector words, V[k][c] at 78 + 12 c + k
  for (genvar w = 0; w < VECTOR_WORDS; w++) begin : vector_words
    localparam logic [13:0] IDENTITY = (w % SIZE == w / SIZE) ? 14'd4096 : 14'd0;
    logic        gclk;
    logic        write_enable;
    logic [13:0] write_data;
    logic [13:0] value;

    assign write_enable = write0_hit[MATRIX_WORDS + w] | write1_hit[MATRIX_WORDS + w] | vector_init;
    assign write_data = ({14{write0_hit[MATRIX_WORDS + w]}} & write0_data[13:0])
                      | ({14{write1_hit[MATRIX_WORDS + w]}} & write1_data[13:0]);

    jade_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n || vector_init) begin
        value <= IDENTITY;
      end else begin
        value <= write_data;
      end
    end

    assign word_value[MATRIX_WORDS + w] = {{4{value[13]}}, value};
  end

  // R0 and R1 selects
  logic [WORDS-1:0] read_select0;
  logic [WORDS-1:0] read_select1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select0 <= '0;
      read_select1 <= '0;
    end else begin
      for (int w = 0; w < WORDS; w++) begin
        read_select0[w] <= read_enable && (read_addr0 == 8'(w));
        read_select1[w] <= read_enable && (read_addr1 == 8'(w));
      end
    end
  end

  // R0 and R1 trees, one subtree a row
  logic [GROUPS-1:0][17:0] group_data0;
  logic [GROUPS-1:0][17:0] group_data1;
  logic [17:0] tree_data0;
  logic [17:0] tree_data1;

  always_comb begin
    group_data0 = '0;
    group_data1 = '0;
    for (int w = 0; w < WORDS; w++) begin
      group_data0[group_of(w)] = group_data0[group_of(w)] | ({18{read_select0[w]}} & word_value[w]);
      group_data1[group_of(w)] = group_data1[group_of(w)] | ({18{read_select1[w]}} & word_value[w]);
    end
    tree_data0 = '0;
    tree_data1 = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tree_data0 = tree_data0 | group_data0[g];
      tree_data1 = tree_data1 | group_data1[g];
    end
  end

  always_ff @(posedge clk) begin
    read_data0 <= tree_data0;
    read_data1 <= tree_data1;
  end

  // R2, R3 and R4 trees
  logic [17:0] pp_tree;
  logic [17:0] qq_tree;
  logic [17:0] pq_tree;

  always_comb begin
    pp_tree = '0;
    qq_tree = '0;
    pq_tree = '0;
    for (int r = 0; r < SIZE; r++) begin
      pp_tree = pp_tree | ({18{p_select[r]}} & word_value[entry(r, r)]);
      qq_tree = qq_tree | ({18{q_select[r]}} & word_value[entry(r, r)]);
      for (int c = r + 1; c < SIZE; c++) begin
        pq_tree = pq_tree | ({18{p_select[r] & q_select[c]}} & word_value[entry(r, c)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (angle_capture) begin
      pp_data <= pp_tree;
      qq_data <= qq_tree;
      pq_data <= pq_tree;
    end
  end

  // one port a word a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < MATRIX_WORDS; w++) begin
        assert (!(write2_hit[w] && (write0_hit[w] || write1_hit[w])));
      end
      assert (!(write0_valid && write1_valid && write0_addr == write1_addr));
    end
  end

endmodule
