// Output unit multiply-accumulate pipeline: operands, partial products, term, accumulate, round
module jade_out_mac (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_valid,
  input  logic               issue_sum,
  input  logic               issue_first,
  input  logic               issue_write,
  input  logic               issue_neg,
  input  logic               issue_negb,
  input  logic [1:0]         issue_shift,
  input  logic [7:0]         issue_dest,
  input  logic signed [23:0] issue_a,
  input  logic signed [23:0] issue_b,
  input  logic               issue_fused,
  input  logic signed [23:0] issue_addend,

  output logic [3:0]         pending,
  output logic [3:0][7:0]    pending_dest,
  output logic               busy,

  output logic               wr_en,
  output logic [7:0]         wr_addr,
  output logic [23:0]        wr_data,
  output logic               wr_sat
);

  typedef struct packed {
    logic       sum;
    logic       first;
    logic       write;
    logic       neg;
    logic [1:0] shift;
    logic [7:0] dest;
  } control_t;

  logic       s1_valid;
  control_t   s1_control;
  logic       s1_negb;
  logic signed [23:0] s1_a;
  logic signed [23:0] s1_b;
  logic       s1_fused;
  logic signed [23:0] s1_addend;

  logic       s2_valid;
  control_t   s2_control;
  logic signed [19:0] s2_top_high;
  logic signed [20:0] s2_top_low;
  logic signed [20:0] s2_middle_high;
  logic [19:0]        s2_middle_low;
  logic signed [20:0] s2_bottom_high;
  logic [19:0]        s2_bottom_low;
  logic signed [24:0] s2_sum;
  logic       s2_fused;
  logic signed [23:0] s2_addend;

  logic       s3_valid;
  logic       s3_first;
  logic       s3_write;
  logic       s3_neg;
  logic [1:0] s3_shift;
  logic [7:0] s3_dest;
  logic signed [48:0] s3_term;
  logic       s3_fused;
  logic signed [23:0] s3_addend;

  logic       s4_valid;
  logic       s4_write;
  logic [1:0] s4_shift;
  logic [7:0] s4_dest;
  logic signed [51:0] s4_value;
  logic signed [51:0] accumulator;

  // operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_control <= '{sum: issue_sum, first: issue_first, write: issue_write, neg: issue_neg,
                    shift: issue_shift, dest: issue_dest};
    s1_negb <= issue_negb;
    s1_a <= issue_a;
    s1_b <= issue_b;
    s1_fused <= issue_fused;
    s1_addend <= issue_addend;
  end

  // partial products of 8-bit thirds of a and 12-bit halves of b
  logic signed [7:0]  a_top;
  logic signed [8:0]  a_middle;
  logic signed [8:0]  a_bottom;
  logic signed [11:0] b_high;
  logic signed [12:0] b_low;

  assign a_top = s1_a[23:16];
  assign a_middle = {1'b0, s1_a[15:8]};
  assign a_bottom = {1'b0, s1_a[7:0]};
  assign b_high = s1_b[23:12];
  assign b_low = {1'b0, s1_b[11:0]};

  logic signed [24:0] wide_a;
  logic signed [24:0] wide_b;

  assign wide_a = {s1_a[23], s1_a};
  assign wide_b = {s1_b[23], s1_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_control <= s1_control;
    s2_top_high <= a_top * b_high;
    s2_top_low <= a_top * b_low;
    s2_middle_high <= a_middle * b_high;
    s2_middle_low <= a_middle[7:0] * b_low[11:0];
    s2_bottom_high <= a_bottom * b_high;
    s2_bottom_low <= a_bottom[7:0] * b_low[11:0];
    s2_sum <= s1_negb ? (wide_a - wide_b) : (wide_a + wide_b);
    s2_fused <= s1_fused;
    s2_addend <= s1_addend;
  end

  // full term
  logic signed [48:0] top_high_term;
  logic signed [48:0] top_low_term;
  logic signed [48:0] middle_high_term;
  logic signed [48:0] middle_low_term;
  logic signed [48:0] bottom_high_term;
  logic signed [48:0] bottom_low_term;
  logic signed [48:0] sum_term;
  logic signed [48:0] product;

  assign top_high_term = {{29{s2_top_high[19]}}, s2_top_high};
  assign top_low_term = {{28{s2_top_low[20]}}, s2_top_low};
  assign middle_high_term = {{28{s2_middle_high[20]}}, s2_middle_high};
  assign middle_low_term = {29'd0, s2_middle_low};
  assign bottom_high_term = {{28{s2_bottom_high[20]}}, s2_bottom_high};
  assign bottom_low_term = {29'd0, s2_bottom_low};
  assign sum_term = {{24{s2_sum[24]}}, s2_sum};
  assign product = (top_high_term <<< 28) + (middle_high_term <<< 20) + (top_low_term <<< 16)
                   + (bottom_high_term <<< 12) + (middle_low_term <<< 8) + bottom_low_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_control.first;
    s3_write <= s2_control.write;
    s3_neg <= s2_control.neg;
    s3_shift <= s2_control.shift;
    s3_dest <= s2_control.dest;
    s3_term <= s2_control.sum ? (sum_term <<< 16) : product;
    s3_fused <= s2_fused;
    s3_addend <= s2_addend;
  end

  // accumulate, from zero or from the addend of a fused update
  logic signed [51:0] signed_term;
  logic signed [51:0] start_value;
  logic signed [51:0] next_value;

  logic signed [51:0] wide_term;

  assign wide_term = {{3{s3_term[48]}}, s3_term};
  assign signed_term = s3_neg ? -wide_term : wide_term;
  assign start_value = s3_fused ? {{12{s3_addend[23]}}, s3_addend, 16'd0} : 52'sd0;
  assign next_value = (s3_first ? start_value : accumulator) + signed_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      accumulator <= next_value;
    end
    s4_write <= s3_write;
    s4_shift <= s3_shift;
    s4_dest <= s3_dest;
    s4_value <= next_value;
  end

  // round half to even and saturate
  logic signed [51:0] quotient;
  logic [19:0]        rest;
  logic [19:0]        half;
  logic               round_up;
  logic signed [51:0] rounded;

  always_comb begin
    case (s4_shift)
      2'd1: begin
        quotient = s4_value >>> 17;
        rest = {3'd0, s4_value[16:0]};
        half = 20'h10000;
      end
      2'd2: begin
        quotient = s4_value >>> 15;
        rest = {5'd0, s4_value[14:0]};
        half = 20'h04000;
      end
      2'd3: begin
        quotient = s4_value >>> 20;
        rest = s4_value[19:0];
        half = 20'h80000;
      end
      default: begin
        quotient = s4_value >>> 16;
        rest = {4'd0, s4_value[15:0]};
        half = 20'h08000;
      end
    endcase
    round_up = (rest > half) | ((rest == half) & quotient[0]);
    rounded = quotient + 52'(round_up);
  end

  always_comb begin
    wr_sat = 1'b0;
    if (rounded > 52'sd8388607) begin
      wr_data = 24'h7fffff;
      wr_sat = 1'b1;
    end else if (rounded < -52'sd8388608) begin
      wr_data = 24'h800000;
      wr_sat = 1'b1;
    end else begin
      wr_data = rounded[23:0];
    end
  end

  assign wr_en = s4_valid & s4_write;
  assign wr_addr = s4_dest;

  // writes still in flight, for the issue hazard check
  assign pending = {s4_valid & s4_write, s3_valid & s3_write,
                    s2_valid & s2_control.write, s1_valid & s1_control.write};
  assign pending_dest = {s4_dest, s3_dest, s2_control.dest, s1_control.dest};
  assign busy = s1_valid | s2_valid | s3_valid | s4_valid;

endmodule
