// Solver engine, cyclic Jacobi sweeps on one 12x12 matrix.
// A load fills the register file and the sequencer then runs six sweeps of 66
// pivots. For each pivot the angle unit finds the CORDIC directions and the new
// diagonal pair, and the lane turns the other 22 word pairs of rows p and q and
// of columns p and q of V. When done, the output unit reads the words over R0
// and R1 until it releases the engine.
module jade_engine #(
  parameter int ENGINE_ID = 0,
  parameter int TAG_BITS  = 35
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // load
  output logic                idle,
  input  logic                load_valid,
  input  logic [1:0]          load_sel,
  input  logic [6:0]          load_addr,
  input  logic [17:0]         load_data,
  input  logic                load_last,
  input  logic [5:0]          load_exp,
  input  logic [TAG_BITS-1:0] load_tag,

  // results
  output logic                done,
  output logic [5:0]          res_exp,
  output logic [TAG_BITS-1:0] res_tag,
  input  logic                res_rd_en,
  input  logic [7:0]          res_addr0,
  input  logic [7:0]          res_addr1,
  output logic [17:0]         res_data0,
  output logic [17:0]         res_data1,
  input  logic                res_release,

  // counters
  output logic                cycles_valid,
  output logic [15:0]         cycles,
  output logic [3:0]          turnaround_max
);

  // CORDIC settings
  localparam int ITERATIONS = 16;
  localparam int ANGLE_STEPS = 2;
  localparam int LANE_STEPS = 2;
  localparam int ANGLE_GUARD = 6;
  localparam int LANE_GUARD = 6;
  localparam int GAIN_BITS = 20;
  // round(2**20 / K**2) and round(2**20 / K), K = prod sqrt(1 + 4**-i), i = 1 .. 16
  localparam int ANGLE_GAIN_INVERSE = 773338;
  localparam int LANE_GAIN_INVERSE = 900502;
  localparam int ANGLE_DEPTH = 1 + (ITERATIONS + ANGLE_STEPS - 1) / ANGLE_STEPS;
  localparam int LANE_DEPTH = (ITERATIONS + LANE_STEPS - 1) / LANE_STEPS + 1;

  logic                  vector_init;
  logic [11:0]           p_select;
  logic [11:0]           q_select;
  logic                  angle_capture;
  logic                  angle_settled;
  logic [6:0]            angle_addr_pp;
  logic [6:0]            angle_addr_qq;
  logic [6:0]            angle_addr_pq;
  logic [17:0]           pp_data;
  logic [17:0]           qq_data;
  logic [17:0]           pq_data;
  logic [ITERATIONS-1:0] directions;
  logic [17:0]           new_pp;
  logic [17:0]           new_qq;
  logic                  write2_valid;
  logic [6:0]            write2_addr;
  logic [17:0]           write2_data;
  logic                  issue_valid;
  logic [7:0]            issue_addr0;
  logic [7:0]            issue_addr1;
  logic                  read_valid;
  logic [7:0]            read_addr0;
  logic [7:0]            read_addr1;
  logic                  read_first;
  logic                  read_last;
  logic                  write_valid;
  logic [7:0]            write_addr0;
  logic [7:0]            write_addr1;
  logic [17:0]           write_data0;
  logic [17:0]           write_data1;
  logic                  write_first;
  logic                  write_last;
  logic [17:0]           operand0;
  logic [17:0]           operand1;

  jade_engine_sequencer #(
    .ENGINE_ID   (ENGINE_ID),
    .TAG_BITS    (TAG_BITS),
    .ANGLE_DEPTH (ANGLE_DEPTH),
    .LANE_DEPTH  (LANE_DEPTH)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_valid     (load_valid),
    .load_sel       (load_sel),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_last      (load_last),
    .load_exp       (load_exp),
    .load_tag       (load_tag),
    .idle           (idle),
    .done           (done),
    .res_exp        (res_exp),
    .res_tag        (res_tag),
    .res_release    (res_release),
    .vector_init    (vector_init),
    .p_select       (p_select),
    .q_select       (q_select),
    .angle_capture  (angle_capture),
    .angle_settled  (angle_settled),
    .angle_addr_pp  (angle_addr_pp),
    .angle_addr_qq  (angle_addr_qq),
    .angle_addr_pq  (angle_addr_pq),
    .write2_valid   (write2_valid),
    .write2_addr    (write2_addr),
    .write2_data    (write2_data),
    .new_pp         (new_pp),
    .new_qq         (new_qq),
    .issue_valid    (issue_valid),
    .issue_addr0    (issue_addr0),
    .issue_addr1    (issue_addr1),
    .read_valid     (read_valid),
    .read_addr0     (read_addr0),
    .read_addr1     (read_addr1),
    .read_first     (read_first),
    .read_last      (read_last),
    .write_valid    (write_valid),
    .write_first    (write_first),
    .write_last     (write_last),
    .cycles_valid   (cycles_valid),
    .cycles         (cycles),
    .turnaround_max (turnaround_max)
  );

  // R0 and R1 serve the output unit once the engine is done
  logic       read_enable;
  logic [7:0] select_addr0;
  logic [7:0] select_addr1;

  assign read_enable = done ? res_rd_en : issue_valid;
  assign select_addr0 = done ? res_addr0 : issue_addr0;
  assign select_addr1 = done ? res_addr1 : issue_addr1;

  jade_engine_regfile u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vector_init   (vector_init),
    .read_enable   (read_enable),
    .read_addr0    (select_addr0),
    .read_addr1    (select_addr1),
    .read_data0    (operand0),
    .read_data1    (operand1),
    .p_select      (p_select),
    .q_select      (q_select),
    .angle_capture (angle_capture),
    .pp_data       (pp_data),
    .qq_data       (qq_data),
    .pq_data       (pq_data),
    .write0_valid  (write_valid),
    .write0_addr   (write_addr0),
    .write0_data   (write_data0),
    .write1_valid  (write_valid),
    .write1_addr   (write_addr1),
    .write1_data   (write_data1),
    .write2_valid  (write2_valid),
    .write2_addr   (write2_addr),
    .write2_data   (write2_data)
  );

  assign res_data0 = operand0;
  assign res_data1 = operand1;

  // results are read only while done
  always_ff @(posedge clk) begin
    if (rst_n && res_rd_en) begin
      assert (done);
    end
  end

  jade_engine_angle #(
    .ITERATIONS      (ITERATIONS),
    .STEPS_PER_CYCLE (ANGLE_STEPS),
    .GUARD           (ANGLE_GUARD),
    .GAIN_BITS       (GAIN_BITS),
    .GAIN_INVERSE    (ANGLE_GAIN_INVERSE)
  ) u_angle (
    .clk        (clk),
    .settled    (angle_settled),
    .pp_data    (pp_data),
    .qq_data    (qq_data),
    .pq_data    (pq_data),
    .directions (directions),
    .new_pp     (new_pp),
    .new_qq     (new_qq)
  );

  jade_engine_lane #(
    .ITERATIONS      (ITERATIONS),
    .STEPS_PER_CYCLE (LANE_STEPS),
    .GUARD           (LANE_GUARD),
    .GAIN_BITS       (GAIN_BITS),
    .GAIN_INVERSE    (LANE_GAIN_INVERSE)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_addr0    (read_addr0),
    .read_addr1    (read_addr1),
    .read_first    (read_first),
    .read_last     (read_last),
    .directions    (directions),
    .operand0      (operand0),
    .operand1      (operand1),
    .write_valid   (write_valid),
    .write_addr0   (write_addr0),
    .write_addr1   (write_addr1),
    .write_data0   (write_data0),
    .write_data1   (write_data1),
    .write_first   (write_first),
    .write_last    (write_last),
    .angle_read    (angle_capture),
    .angle_addr_pp (angle_addr_pp),
    .angle_addr_qq (angle_addr_qq),
    .angle_addr_pq (angle_addr_pq)
  );

endmodule
