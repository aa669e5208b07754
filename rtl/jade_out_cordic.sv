// Output unit CORDIC: vectoring gives an angle, rotation gives cos and sin.
// A chained start vectors first and then rotates by the angle it found, or by
// a quarter of it, without handing the angle back to the sequencer.
module jade_out_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               rotate,
  input  logic               full,
  input  logic               chain,
  input  logic               quarter,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               done,
  output logic [23:0]        angle,
  output logic [23:0]        cos_value,
  output logic [23:0]        sin_value
);

  localparam int STEPS = 18;
  localparam int CYCLES = STEPS / 2;
  localparam logic signed [25:0] ROTATE_START = 26'sd2547003;

  function automatic logic signed [29:0] alpha(input logic [4:0] index);
    case (index)
      5'd0:    return 30'sh40000;
      5'd1:    return 30'sh25c81;
      5'd2:    return 30'sh13f67;
      5'd3:    return 30'sha222;
      5'd4:    return 30'sh5162;
      5'd5:    return 30'sh28bb;
      5'd6:    return 30'sh145f;
      5'd7:    return 30'sha30;
      5'd8:    return 30'sh518;
      5'd9:    return 30'sh28c;
      5'd10:   return 30'sh146;
      5'd11:   return 30'sha3;
      5'd12:   return 30'sh51;
      5'd13:   return 30'sh29;
      5'd14:   return 30'sh14;
      5'd15:   return 30'sha;
      5'd16:   return 30'sh5;
      default: return 30'sh3;
    endcase
  endfunction

  logic                prepare;
  logic signed [23:0]  x_raw;
  logic signed [23:0]  y_raw;
  logic                busy;
  logic                rotate_mode;
  logic                full_mode;
  logic                chain_mode;
  logic                quarter_mode;
  logic                chain_turn;
  logic [23:0]         angle_next;
  logic [23:0]         angle_quarter;
  logic                quarter_up;
  logic [1:0]          turn;
  logic                zero;
  logic [3:0]          cycle;
  logic signed [25:0]  x;
  logic signed [25:0]  y;
  logic signed [29:0]  z;

  // fold to the right half plane and normalize
  logic signed [24:0] fold_x;
  logic signed [24:0] fold_y;
  logic [24:0]        magnitude_x;
  logic [24:0]        magnitude_y;
  logic [24:0]        largest;
  logic [4:0]         shift;

  assign fold_x = x_raw[23] ? -{x_raw[23], x_raw} : {x_raw[23], x_raw};
  assign fold_y = x_raw[23] ? -{y_raw[23], y_raw} : {y_raw[23], y_raw};
  assign magnitude_x = fold_x;
  assign magnitude_y = fold_y[24] ? 25'(-fold_y) : fold_y;
  assign largest = (magnitude_x > magnitude_y) ? magnitude_x : magnitude_y;

  always_comb begin
    shift = 5'd0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (largest[bit_index]) begin
        shift = 5'(22 - bit_index);
      end
    end
    if (largest[24:23] != 2'b00) begin
      shift = 5'd0;
    end
  end

  // two steps a cycle
  function automatic logic signed [81:0] step(input logic signed [25:0] x_now, input logic signed [25:0] y_now,
                                              input logic signed [29:0] z_now, input logic [4:0] index,
                                              input logic rotating);
    logic up;
    logic signed [25:0] x_shift;
    logic signed [25:0] y_shift;
    logic signed [25:0] x_next;
    logic signed [25:0] y_next;
    logic signed [29:0] z_next;
    up = rotating ? z_now[29] : ~y_now[25];
    x_shift = x_now >>> index;
    y_shift = y_now >>> index;
    if (up) begin
      x_next = x_now + y_shift;
      y_next = y_now - x_shift;
      z_next = z_now + alpha(index);
    end else begin
      x_next = x_now - y_shift;
      y_next = y_now + x_shift;
      z_next = z_now - alpha(index);
    end
    return {x_next, y_next, z_next};
  endfunction

  logic [4:0]          first_index;
  logic signed [81:0]  first_step;
  logic signed [81:0]  second_step;

  assign first_index = {cycle, 1'b0};
  assign first_step = step(x, y, z, first_index, rotate_mode);
  assign second_step = step(first_step[81:56], first_step[55:30], first_step[29:0], first_index + 5'd1, rotate_mode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      busy <= 1'b0;
    end else begin
      prepare <= start | chain_turn;
      if (prepare) begin
        busy <= 1'b1;
      end else if (busy && cycle == 4'(CYCLES - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rotate_mode <= rotate;
      full_mode <= full;
      chain_mode <= chain;
      quarter_mode <= quarter;
      x_raw <= x_in;
      y_raw <= y_in;
    end else if (chain_turn) begin
      rotate_mode <= 1'b1;
      chain_mode <= 1'b0;
      x_raw <= quarter_mode ? angle_quarter : angle_next;
    end
    if (prepare) begin
      turn <= {y_raw[23], x_raw[23]};
      cycle <= 4'd0;
      if (rotate_mode) begin
        zero <= x_raw == 24'd0;
        x <= ROTATE_START;
        y <= 26'sd0;
        z <= {{2{x_raw[23]}}, x_raw, 4'd0};
      end else begin
        zero <= y_raw == 24'd0;
        x <= {fold_x[24], fold_x} <<< shift;
        y <= {fold_y[24], fold_y} <<< shift;
        z <= 30'sd0;
      end
    end else if (busy) begin
      cycle <= cycle + 4'd1;
      x <= second_step[81:56];
      y <= second_step[55:30];
      z <= second_step[29:0];
    end
  end

  // round half to even
  logic signed [25:0] angle_rounded;
  logic signed [19:0] cos_rounded;
  logic signed [19:0] sin_rounded;

  logic               angle_up;
  logic               cos_up;
  logic               sin_up;

  assign angle_up = (z[3:0] > 4'd8) | ((z[3:0] == 4'd8) & z[4]);
  assign cos_up = (x[5:0] > 6'd32) | ((x[5:0] == 6'd32) & x[6]);
  assign sin_up = (y[5:0] > 6'd32) | ((y[5:0] == 6'd32) & y[6]);
  assign angle_rounded = z[29:4] + {25'd0, angle_up};
  assign cos_rounded = x[25:6] + {19'd0, cos_up};
  assign sin_rounded = y[25:6] + {19'd0, sin_up};

  // results are registered a cycle after the last step
  logic finish;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finish <= busy & (cycle == 4'(CYCLES - 1));
      result_valid <= finish & ~chain_mode;
    end
  end

  assign done = result_valid;

  // atan2 adds a half turn where x was negative
  logic signed [23:0] half_turn;

  assign half_turn = !turn[0] ? 24'sd0 : turn[1] ? -24'sd65536 : 24'sd65536;

  always_comb begin
    if (full_mode) begin
      angle_next = (zero ? 24'sd0 : angle_rounded[23:0]) + half_turn;
    end else if (zero) begin
      angle_next = 24'd0;
    end else if (angle_rounded > 26'sd32767) begin
      angle_next = 24'd32767;
    end else if (angle_rounded < -26'sd32767) begin
      angle_next = -24'sd32767;
    end else begin
      angle_next = angle_rounded[23:0];
    end
  end

  // a quarter of the angle, rounded half to even
  assign quarter_up = (angle_next[1:0] == 2'd3) | ((angle_next[1:0] == 2'd2) & angle_next[2]);
  assign angle_quarter = {{2{angle_next[23]}}, angle_next[23:2]} + 24'(quarter_up);
  assign chain_turn = finish & chain_mode;

  always_ff @(posedge clk) begin
    if (finish) begin
      angle <= angle_next;
      cos_value <= zero ? 24'd65536 : {{4{cos_rounded[19]}}, cos_rounded};
      sin_value <= zero ? 24'd0 : {{4{sin_rounded[19]}}, sin_rounded};
    end
  end

endmodule
