// Output unit register file: clock-gated words, two read ports, fixed constants
module jade_out_regfile #(
  parameter int FIRST = 8,
  parameter int LAST  = 136
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [23:0] wr_data,

  input  logic        rot_wr,
  input  logic [23:0] cos_in,
  input  logic [23:0] sin_in,

  input  logic [7:0]  rd_addr_a,
  output logic [23:0] rd_data_a,
  input  logic [7:0]  rd_addr_b,
  output logic [23:0] rd_data_b,

  output logic [23:0] cos_value,
  output logic [23:0] sin_value
);

  localparam int WORDS = LAST - FIRST + 1;

  logic [23:0] words [WORDS];

  function automatic logic [23:0] constant_word(input logic [2:0] index);
    case (index)
      3'd1:    return 24'd65536;
      3'd2:    return 24'd32768;
      3'd3:    return 24'd92682;
      3'd4:    return 24'hff0000;
      default: return 24'd0;
    endcase
  endfunction


  // one clock gate per word
  for (genvar k = 0; k < WORDS; k++) begin : word_gates
    logic select;
    logic word_clk;
    logic [23:0] next_value;

    if (k < 2) begin : rotation_word
      assign select = rot_wr | (wr_en & (wr_addr == 8'(FIRST + k)));
      assign next_value = rot_wr ? ((k == 0) ? cos_in : sin_in) : wr_data;
    end else begin : plain_word
      assign select = wr_en & (wr_addr == 8'(FIRST + k));
      assign next_value = wr_data;
    end

    jade_clock_gate u_gate (
      .clk         (clk),
      .enable      (select | ~rst_n),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    logic [23:0] value;

    always_ff @(posedge word_clk) begin
      value <= next_value;
    end

    assign words[k] = value;
  end

  // read ports
  always_comb begin
    if (rd_addr_a < 8'(FIRST)) begin
      rd_data_a = constant_word(rd_addr_a[2:0]);
    end else if (rd_addr_a > 8'(LAST)) begin
      rd_data_a = 24'd0;
    end else begin
      rd_data_a = words[rd_addr_a - 8'(FIRST)];
    end
  end

  always_comb begin
    if (rd_addr_b < 8'(FIRST)) begin
      rd_data_b = constant_word(rd_addr_b[2:0]);
    end else if (rd_addr_b > 8'(LAST)) begin
      rd_data_b = 24'd0;
    end else begin
      rd_data_b = words[rd_addr_b - 8'(FIRST)];
    end
  end
  assign cos_value = words[0];
  assign sin_value = words[1];

endmodule
