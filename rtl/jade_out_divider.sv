// Output unit divider and square root, two result bits per cycle
module jade_out_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               root,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic               done,
  output logic [23:0]        result,
  output logic               sat
);

  localparam int DIVIDE_CYCLES = 12;
  localparam int ROOT_CYCLES = 10;

  logic        prepare;
  logic signed [23:0] a_raw;
  logic signed [23:0] b_raw;
  logic        busy;
  logic        root_mode;
  logic [4:0]  step;
  logic        negative;
  logic        forced;
  logic [23:0] forced_value;

  logic [47:0] remainder;
  logic [47:0] divisor;
  logic [23:0] denominator;
  logic [23:0] quotient;
  logic [39:0] root_value;
  logic [39:0] root_bit;

  // operands
  logic [23:0] magnitude_a;
  logic [23:0] magnitude_b;
  logic [47:0] numerator;
  logic        too_large;

  assign magnitude_a = a_raw[23] ? 24'(-a_raw) : a_raw;
  assign magnitude_b = b_raw[23] ? 24'(-b_raw) : b_raw;
  assign numerator = {8'd0, magnitude_a, 16'd0};
  assign too_large = numerator >= {magnitude_b, 24'd0};

  // two steps a cycle
  logic [47:0] divide_middle;
  logic        divide_take_first;
  logic        divide_take_second;
  logic [47:0] divide_next;
  logic [39:0] root_trial_first;
  logic        root_take_first;
  logic [39:0] root_middle;
  logic [39:0] root_value_middle;
  logic [39:0] root_trial_second;
  logic        root_take_second;
  logic [39:0] root_next;
  logic [39:0] root_value_next;

  assign divide_take_first = remainder >= divisor;
  assign divide_middle = divide_take_first ? remainder - divisor : remainder;
  assign divide_take_second = divide_middle >= (divisor >> 1);
  assign divide_next = divide_take_second ? divide_middle - (divisor >> 1) : divide_middle;

  assign root_trial_first = root_value | root_bit;
  assign root_take_first = remainder[39:0] >= root_trial_first;
  assign root_middle = root_take_first ? remainder[39:0] - root_trial_first : remainder[39:0];
  assign root_value_middle = root_take_first ? (root_value >> 1) | root_bit : root_value >> 1;
  assign root_trial_second = root_value_middle | (root_bit >> 2);
  assign root_take_second = root_middle >= root_trial_second;
  assign root_next = root_take_second ? root_middle - root_trial_second : root_middle;
  assign root_value_next = root_take_second ? (root_value_middle >> 1) | (root_bit >> 2) : root_value_middle >> 1;

  logic last_step;

  assign last_step = root_mode ? (step == 5'(ROOT_CYCLES - 1)) : (step == 5'(DIVIDE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      busy <= 1'b0;
    end else begin
      prepare <= start;
      if (prepare) begin
        busy <= 1'b1;
      end else if (busy && last_step) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      root_mode <= root;
      a_raw <= a;
      b_raw <= b;
    end
    if (prepare) begin
      step <= 5'd0;
      negative <= a_raw[23] ^ b_raw[23];
      denominator <= magnitude_b;
      quotient <= 24'd0;
      divisor <= {1'b0, magnitude_b, 23'd0};
      remainder <= numerator;
      root_value <= 40'd0;
      root_bit <= 40'h40_0000_0000;
      if (root_mode) begin
        forced <= a_raw[23];
        forced_value <= 24'd0;
      end else begin
        forced <= (magnitude_b == 24'd0) | too_large;
        forced_value <= ((magnitude_b == 24'd0) ? a_raw[23] : (a_raw[23] ^ b_raw[23])) ? 24'h800000 : 24'h7fffff;
      end
    end else if (busy) begin
      step <= step + 5'd1;
      if (root_mode) begin
        remainder <= {8'd0, root_next};
        root_value <= root_value_next;
        root_bit <= root_bit >> 4;
      end else begin
        remainder <= divide_next;
        quotient <= {quotient[21:0], divide_take_first, divide_take_second};
        divisor <= divisor >> 2;
      end
    end
  end

  // round half to even, sign and saturate
  logic [47:0] twice;
  logic        round_up;
  logic [24:0] rounded;
  logic [23:0] root_rounded;

  assign twice = {remainder[46:0], 1'b0};
  assign round_up = (twice > {24'd0, denominator}) | ((twice == {24'd0, denominator}) & quotient[0]);
  assign rounded = {1'b0, quotient} + 25'(round_up);
  assign root_rounded = root_value[23:0] + 24'(remainder[39:0] > root_value);

  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= busy & last_step;
    end
  end

  assign done = finish;

  always_comb begin
    sat = 1'b0;
    if (forced) begin
      result = forced_value;
      sat = 1'b1;
    end else if (root_mode) begin
      result = root_rounded;
    end else if (!negative && rounded > 25'h7fffff) begin
      result = 24'h7fffff;
      sat = 1'b1;
    end else if (negative && rounded > 25'h800000) begin
      result = 24'h800000;
      sat = 1'b1;
    end else begin
      result = negative ? 24'(-rounded) : rounded[23:0];
    end
  end

endmodule
