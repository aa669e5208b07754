// CORDIC angle unit of the engine.
// It vectors (a_qq - a_pp, 2 a_pq), flipped into the right half plane, with
// double rotations, so each direction bit is one step of theta itself. The
// final x is the magnitude times the squared gain, which gives the new
// diagonal pair. The stages run freely on the held operand registers, so the
// outputs stay valid until the next capture reaches them.
module jade_engine_angle #(
  parameter int ITERATIONS      = 16,
  parameter int STEPS_PER_CYCLE = 2,
  parameter int GUARD           = 6,
  parameter int GAIN_BITS       = 20,
  parameter int GAIN_INVERSE    = 773338
) (
  input  logic                  clk,
  input  logic                  settled,
  input  logic [17:0]           pp_data,
  input  logic [17:0]           qq_data,
  input  logic [17:0]           pq_data,
  output logic [ITERATIONS-1:0] directions,
  output logic [17:0]           new_pp,
  output logic [17:0]           new_qq
);

  localparam int WIDTH = 20 + GUARD;
  localparam int STAGES = (ITERATIONS + STEPS_PER_CYCLE - 1) / STEPS_PER_CYCLE;
  localparam int SCALE = GUARD + GAIN_BITS;
  localparam int PRODUCT_WIDTH = SCALE + 19;

  // flip into the right half plane
  logic signed [18:0] difference;
  logic signed [18:0] reverse;
  logic signed [18:0] twice_pq;
  logic               flip;

  assign difference = signed'({qq_data[17], qq_data}) - signed'({pp_data[17], pp_data});
  assign reverse = signed'({pp_data[17], pp_data}) - signed'({qq_data[17], qq_data});
  assign twice_pq = signed'({pq_data, 1'b0});

  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;

  always_ff @(posedge clk) begin
    start_x <= WIDTH'(signed'(difference[18] ? reverse : difference)) <<< GUARD;
    start_y <= (difference[18] ? -(WIDTH'(twice_pq)) : WIDTH'(twice_pq)) <<< GUARD;
    flip <= difference[18];
  end

  // double-rotation steps
  logic signed [STAGES:0][WIDTH-1:0]  stage_x;
  logic signed [STAGES:0][WIDTH-1:0]  stage_y;
  logic [STAGES:0][ITERATIONS-1:0]    stage_up;

  assign stage_x[0] = start_x;
  assign stage_y[0] = start_y;
  assign stage_up[0] = '0;

  for (genvar s = 0; s < STAGES; s++) begin : stages
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic [ITERATIONS-1:0]   next_up;

    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      logic signed [WIDTH-1:0] shrink_x;
      logic signed [WIDTH-1:0] shrink_y;
      logic signed [WIDTH-1:0] cross_x;
      logic signed [WIDTH-1:0] cross_y;
      x = stage_x[s];
      y = stage_y[s];
      next_up = stage_up[s];
      for (int j = 0; j < STEPS_PER_CYCLE; j++) begin
        if (s * STEPS_PER_CYCLE + j < ITERATIONS) begin
          shrink_x = x - (x >>> (2 * (s * STEPS_PER_CYCLE + j + 1)));
          shrink_y = y - (y >>> (2 * (s * STEPS_PER_CYCLE + j + 1)));
          cross_x = x >>> (s * STEPS_PER_CYCLE + j);
          cross_y = y >>> (s * STEPS_PER_CYCLE + j);
          next_up[s * STEPS_PER_CYCLE + j] = !y[WIDTH-1];
          if (!y[WIDTH-1]) begin
            x = shrink_x + cross_y;
            y = shrink_y - cross_x;
          end else begin
            x = shrink_x - cross_y;
            y = shrink_y + cross_x;
          end
        end
      end
      next_x = x;
      next_y = y;
    end

    always_ff @(posedge clk) begin
      stage_x[s+1] <= next_x;
      stage_y[s+1] <= next_y;
      stage_up[s+1] <= next_up;
    end
  end

  assign directions = stage_up[STAGES];

  // converged, y within x * 2**-14 and the rounding
  logic signed [WIDTH-1:0] final_y;
  logic signed [WIDTH-1:0] y_bound;

  assign final_y = stage_y[STAGES][WIDTH-1] ? -signed'(stage_y[STAGES]) : signed'(stage_y[STAGES]);
  assign y_bound = (signed'(stage_x[STAGES]) >>> 14) + WIDTH'(64);

  always_ff @(posedge clk) begin
    if (settled) begin
      assert (!(final_y > y_bound));
    end
  end

  // new diagonal pair, a_pp' = (a_pp + a_qq) / 2 - sx r / 2
  logic signed [PRODUCT_WIDTH-1:0] half_r;
  logic signed [PRODUCT_WIDTH-1:0] lower;
  logic [17:0]                     total;
  logic signed [18:0]              total_up;

  always_ff @(posedge clk) begin
    total <= pp_data + qq_data;
    total_up <= signed'({pp_data[17], pp_data}) + signed'({qq_data[17], qq_data}) + 19'sd1;
  end

  always_ff @(posedge clk) begin
    half_r <= PRODUCT_WIDTH'(signed'(stage_x[STAGES])) * PRODUCT_WIDTH'(GAIN_INVERSE);
  end

  // half an LSB is added here as the +1 on the total
  always_ff @(posedge clk) begin
    if (flip) begin
      lower <= (PRODUCT_WIDTH'(total_up) <<< SCALE) + half_r;
    end else begin
      lower <= (PRODUCT_WIDTH'(total_up) <<< SCALE) - half_r;
    end
  end

  // an exact half was rounded up, so clear the LSB for half to even
  logic        tie;
  logic [17:0] rounded;

  assign tie = (lower[SCALE:0] == '0);
  assign rounded = lower[SCALE + 18:SCALE + 1] & ~{17'd0, tie};

  always_ff @(posedge clk) begin
    new_pp <= rounded;
    new_qq <= total - rounded;
  end

endmodule
