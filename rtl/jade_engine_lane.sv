// CORDIC rotation lane of the engine.
// Each valid pair from R0 and R1 is turned by theta, one direction bit a step,
// then multiplied by the inverse gain and rounded half to even. The word
// addresses ride along and come out as the W0 and W1 writes. The lane also
// checks that no register-file read meets a write that is still in flight.
module jade_engine_lane #(
  parameter int ITERATIONS      = 16,
  parameter int STEPS_PER_CYCLE = 2,
  parameter int GUARD           = 6,
  parameter int GAIN_BITS       = 20,
  parameter int GAIN_INVERSE    = 900502
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // pair in its read cycle
  input  logic                  read_valid,
  input  logic [7:0]            read_addr0,
  input  logic [7:0]            read_addr1,
  input  logic                  read_first,
  input  logic                  read_last,
  input  logic [ITERATIONS-1:0] directions,

  // operands from R0 and R1, a cycle later
  input  logic [17:0]           operand0,
  input  logic [17:0]           operand1,

  // W0 and W1
  output logic                  write_valid,
  output logic [7:0]            write_addr0,
  output logic [7:0]            write_addr1,
  output logic [17:0]           write_data0,
  output logic [17:0]           write_data1,
  output logic                  write_first,
  output logic                  write_last,

  // angle unit read, for the pending-write check
  input  logic                  angle_read,
  input  logic [6:0]            angle_addr_pp,
  input  logic [6:0]            angle_addr_qq,
  input  logic [6:0]            angle_addr_pq
);

  localparam int WIDTH = 19 + GUARD;
  localparam int STAGES = (ITERATIONS + STEPS_PER_CYCLE - 1) / STEPS_PER_CYCLE;
  localparam int SCALE = GUARD + GAIN_BITS;
  localparam int PRODUCT_WIDTH = SCALE + 18;
  // operand stage, CORDIC stages, gain stage
  localparam int DEPTH = STAGES + 2;

  // pair tags along the pipeline
  logic [DEPTH-1:0]                 stage_valid;
  logic [DEPTH-1:0][7:0]            stage_addr0;
  logic [DEPTH-1:0][7:0]            stage_addr1;
  logic [DEPTH-1:0]                 stage_first;
  logic [DEPTH-1:0]                 stage_last;
  logic [STAGES-1:0][ITERATIONS-1:0] stage_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr0 <= {stage_addr0[DEPTH-2:0], read_addr0};
    stage_addr1 <= {stage_addr1[DEPTH-2:0], read_addr1};
    stage_first <= {stage_first[DEPTH-2:0], read_first};
    stage_last <= {stage_last[DEPTH-2:0], read_last};
    stage_up[0] <= directions;
  end

  // CORDIC steps
  logic signed [STAGES:0][WIDTH-1:0] stage_x;
  logic signed [STAGES:0][WIDTH-1:0] stage_y;

  assign stage_x[0] = WIDTH'(signed'(operand0)) <<< GUARD;
  assign stage_y[0] = WIDTH'(signed'(operand1)) <<< GUARD;

  for (genvar s = 0; s < STAGES; s++) begin : stages
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;

    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      logic signed [WIDTH-1:0] step_x;
      logic signed [WIDTH-1:0] step_y;
      x = stage_x[s];
      y = stage_y[s];
      for (int j = 0; j < STEPS_PER_CYCLE; j++) begin
        if (s * STEPS_PER_CYCLE + j < ITERATIONS) begin
          step_x = x >>> (s * STEPS_PER_CYCLE + j + 1);
          step_y = y >>> (s * STEPS_PER_CYCLE + j + 1);
          if (stage_up[s][s * STEPS_PER_CYCLE + j]) begin
            x = x - step_y;
            y = y + step_x;
          end else begin
            x = x + step_y;
            y = y - step_x;
          end
        end
      end
      next_x = x;
      next_y = y;
    end

    always_ff @(posedge clk) begin
      stage_x[s+1] <= next_x;
      stage_y[s+1] <= next_y;
    end

    if (s < STAGES - 1) begin : carry_directions
      always_ff @(posedge clk) begin
        stage_up[s+1] <= stage_up[s];
      end
    end
  end

  // gain and rounding
  // Half an LSB is added with the product, and an exact half then clears the
  // LSB, which rounds half to even.
  logic signed [PRODUCT_WIDTH-1:0] product_x;
  logic signed [PRODUCT_WIDTH-1:0] product_y;
  logic [17:0] rounded_x;
  logic [17:0] rounded_y;

  assign product_x = PRODUCT_WIDTH'(signed'(stage_x[STAGES])) * PRODUCT_WIDTH'(GAIN_INVERSE) + PRODUCT_WIDTH'(1 << (SCALE - 1));
  assign product_y = PRODUCT_WIDTH'(signed'(stage_y[STAGES])) * PRODUCT_WIDTH'(GAIN_INVERSE) + PRODUCT_WIDTH'(1 << (SCALE - 1));
  assign rounded_x = product_x[SCALE + 17:SCALE] & ~{17'd0, product_x[SCALE-1:0] == '0};
  assign rounded_y = product_y[SCALE + 17:SCALE] & ~{17'd0, product_y[SCALE-1:0] == '0};

  always_ff @(posedge clk) begin
    write_data0 <= rounded_x;
    write_data1 <= rounded_y;
  end

  assign write_valid = stage_valid[DEPTH-1];
  assign write_addr0 = stage_addr0[DEPTH-1];
  assign write_addr1 = stage_addr1[DEPTH-1];
  assign write_first = stage_first[DEPTH-1];
  assign write_last = stage_last[DEPTH-1];

  // no read meets a pending write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (stage_valid[s]) begin
          if (read_valid) begin
            assert (read_addr0 != stage_addr0[s] && read_addr0 != stage_addr1[s]);
            assert (read_addr1 != stage_addr0[s] && read_addr1 != stage_addr1[s]);
          end
          if (angle_read) begin
            assert (stage_addr0[s] != {1'b0, angle_addr_pp} && stage_addr1[s] != {1'b0, angle_addr_pp});
            assert (stage_addr0[s] != {1'b0, angle_addr_qq} && stage_addr1[s] != {1'b0, angle_addr_qq});
            assert (stage_addr0[s] != {1'b0, angle_addr_pq} && stage_addr1[s] != {1'b0, angle_addr_pq});
          end
        end
      end
    end
  end

endmodule
