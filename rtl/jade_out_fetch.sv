// Output unit result copy: eigenvalues, path selection, eigenvectors, release
module jade_out_fetch #(
  parameter int NUM_ENGINES = 2,
  parameter int TAG_BITS    = 35
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 go,

  input  logic [NUM_ENGINES-1:0]               eng_done,
  input  logic [NUM_ENGINES-1:0][5:0]          eng_exp,
  input  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] eng_tag,
  output logic [NUM_ENGINES-1:0]               res_rd_en,
  output logic [NUM_ENGINES-1:0][7:0]          res_addr0,
  output logic [NUM_ENGINES-1:0][7:0]          res_addr1,
  input  logic [NUM_ENGINES-1:0][17:0]         res_data0,
  output logic [NUM_ENGINES-1:0]               res_release,

  output logic                                 wr_en,
  output logic [7:0]                           wr_addr,
  output logic [23:0]                          wr_data,

  output logic                                 loaded,
  output logic [7:0]                           job_seq,
  output logic [2:0]                           job_paths,
  output logic [5:0]                           job_exp,
  output logic                                 job_weak,
  output logic                                 job_capped
);

  localparam logic [7:0] VECTOR_BASE = 8'd78;
  localparam logic [7:0] ES = 8'd10;
  localparam logic [7:0] SCALARS = 8'd58;

  typedef enum logic [2:0] {
    IDLE,
    EIGEN,
    SELECT,
    COUNT,
    VECTORS,
    SCALAR_WRITES,
    FINISH
  } phase_t;

  phase_t phase;
  logic [$clog2(NUM_ENGINES > 1 ? NUM_ENGINES : 2)-1:0] engine;
  logic [5:0] count;

  function automatic logic [7:0] diagonal(input logic [3:0] k);
    case (k)
      4'd0:    return 8'd0;
      4'd1:    return 8'd12;
      4'd2:    return 8'd23;
      4'd3:    return 8'd33;
      4'd4:    return 8'd42;
      4'd5:    return 8'd50;
      4'd6:    return 8'd57;
      4'd7:    return 8'd63;
      4'd8:    return 8'd68;
      4'd9:    return 8'd72;
      4'd10:   return 8'd75;
      default: return 8'd77;
    endcase
  endfunction

  // engine reads from a registered address, data three cycles after the issue
  logic       issue;
  logic       issue_vector;
  logic [7:0] issue_address;
  logic [2:0] delay_valid;
  logic [2:0] delay_vector;
  logic [2:0][5:0] delay_index;
  logic       delay_last;
  logic [17:0] data;

  logic [3:0][3:0]  order;
  logic [3:0][17:0] value;
  logic [3:0]       filled;
  logic signed [21:0] total;

  always_comb begin
    issue = 1'b0;
    issue_vector = 1'b0;
    issue_address = diagonal(count[3:0]);
    if (phase == EIGEN && count < 6'd12) begin
      issue = 1'b1;
    end
    if (phase == VECTORS && count < 6'd48) begin
      issue = 1'b1;
      issue_vector = 1'b1;
      issue_address = VECTOR_BASE + {order[count / 6'd12], 3'b000} + {2'b00, order[count / 6'd12], 2'b00}
                      + 8'(count % 6'd12);
    end
  end

  logic       read_enable;
  logic [7:0] read_address;
  logic       release_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      release_engine <= 1'b0;
    end else begin
      read_enable <= issue;
      release_engine <= phase == SCALAR_WRITES && count == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= issue_address;
  end

  always_comb begin
    res_rd_en = '0;
    res_addr0 = '0;
    res_addr1 = '0;
    res_release = '0;
    res_rd_en[engine] = read_enable;
    res_addr0[engine] = read_address;
    res_release[engine] = release_engine;
  end

  assign data = res_data0[engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_vector <= {delay_vector[1:0], issue_vector};
    delay_index <= {delay_index[1:0], count};
  end

  assign delay_last = delay_valid[2] & (delay_vector[2] ? (delay_index[2] == 6'd47) : (delay_index[2] == 6'd11));

  // four largest eigenvalues, the lower index first on a tie
  logic [3:0] beats;
  logic [2:0] position;

  always_comb begin
    position = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      beats[i] = ~filled[i] | ($signed(data) > $signed(value[i]));
      if (beats[i]) begin
        position = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      filled <= 4'b0000;
      total <= 22'sd0;
    end else if (delay_valid[2] && !delay_vector[2]) begin
      total <= total + 22'($signed(data));
      if (position == 3'd0) begin
        value[0] <= data;
        order[0] <= delay_index[2][3:0];
        filled[0] <= 1'b1;
      end
      for (int i = 1; i < 4; i++) begin
        if (3'(i) == position) begin
          value[i] <= data;
          order[i] <= delay_index[2][3:0];
          filled[i] <= 1'b1;
        end else if (3'(i) > position) begin
          value[i] <= value[i - 1];
          order[i] <= order[i - 1];
          filled[i] <= filled[i - 1];
        end
      end
    end
  end

  // path count and floor
  logic [7:0]  tag_seq;
  logic [2:0]  tag_max_paths;
  logic [7:0]  tag_threshold;
  logic [10:0] floor_mantissa;
  logic signed [5:0] exponent;
  logic signed [6:0] shift;
  logic [27:0]       scaled_floor;

  // the engine holds its tag and exponent until it is released
  logic signed [6:0] next_shift;

  assign next_shift = $signed({eng_exp[engine][5], eng_exp[engine]}) - $signed({2'b00, eng_tag[engine][34:30]});

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      shift <= next_shift;
      scaled_floor <= {17'd0, eng_tag[engine][29:19]} << 5'(-next_shift);
      tag_seq <= eng_tag[engine][7:0];
      tag_max_paths <= eng_tag[engine][10:8];
      tag_threshold <= eng_tag[engine][18:11];
      floor_mantissa <= eng_tag[engine][29:19];
      exponent <= eng_exp[engine];
    end
  end

  logic [2:0] above;
  logic [2:0] above_count;
  logic       floor_failed;
  logic [2:0] paths;
  logic signed [26:0] threshold_product;

  always_ff @(posedge clk) begin
    if (phase == SELECT) begin
      threshold_product <= $signed({1'b0, tag_threshold}) * $signed(value[0]);
    end
  end

  always_comb begin
    above = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if ($signed({value[i][17], value[i], 8'd0}) > threshold_product) begin
        above = above + 3'd1;
      end
    end
    paths = above_count;
    if (paths > tag_max_paths) begin
      paths = tag_max_paths;
    end
    if (paths > 3'd4) begin
      paths = 3'd4;
    end
  end

  // the tests take three cycles: products and shifts in SELECT, compares in
  // COUNT and the path count in the first cycle of VECTORS
  logic               below_floor;
  logic [27:0]        scaled_value;
  logic [17:0]        largest;

  always_ff @(posedge clk) begin
    if (phase == SELECT) begin
      scaled_value <= {11'd0, value[0][16:0]} << shift[3:0];
      largest <= value[0];
    end
  end

  always_comb begin
    if (largest[17] || largest == 18'd0) begin
      below_floor = largest[17] | (floor_mantissa != 11'd0);
    end else if (!shift[6]) begin
      below_floor = (shift < 7'sd11) & (scaled_value < {17'd0, floor_mantissa});
    end else if (shift <= -7'sd18) begin
      below_floor = floor_mantissa != 11'd0;
    end else begin
      below_floor = {11'd0, largest[16:0]} < scaled_floor;
    end
  end

  // 1 / (12 - d)
  function automatic logic [23:0] count_reciprocal(input logic [2:0] used);
    case (used)
      3'd1:    return 24'd5958;
      3'd2:    return 24'd6554;
      3'd3:    return 24'd7282;
      3'd4:    return 24'd8192;
      default: return 24'd5461;
    endcase
  endfunction

  logic signed [21:0] noise_sum;

  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      above_count <= above;
      floor_failed <= below_floor;
    end
    if (phase == VECTORS && count == 6'd0) begin
      job_seq <= tag_seq;
      job_exp <= exponent;
      job_weak <= floor_failed;
      job_capped <= above_count > tag_max_paths;
      job_paths <= floor_failed ? 3'd0 : paths;
    end
  end

  always_comb begin
    noise_sum = total;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < job_paths) begin
        noise_sum = noise_sum - 22'($signed(value[i]));
      end
    end
  end

  // file writes: eigenvectors as they arrive, then the scalars
  logic [5:0] scalar;

  assign scalar = count;

  always_comb begin
    wr_en = 1'b0;
    wr_addr = ES + 8'(delay_index[2]);
    wr_data = '0;
    if (delay_valid[2] && delay_vector[2]) begin
      wr_en = 1'b1;
      if (delay_index[2] < 6'd12 * 6'(job_paths)) begin
        wr_data = {{6{data[13]}}, data[13:0], 4'd0};
      end
    end
    if (phase == SCALAR_WRITES) begin
      wr_en = 1'b1;
      wr_addr = SCALARS + 8'(scalar);
      if (scalar < 6'd4) begin
        if (scalar[2:0] < job_paths) begin
          wr_data = {{6{value[scalar[1:0]][17]}}, value[scalar[1:0]]};
        end
      end else if (scalar < 6'd8) begin
        wr_data = (scalar[2:0] - 3'd4 < job_paths) ? 24'd65536 : 24'd0;
      end else if (scalar < 6'd12) begin
        wr_data = (scalar[2:0] - 3'd0 < job_paths) ? 24'd0 : 24'd65536;
      end else if (scalar == 6'd12) begin
        wr_data = {{2{noise_sum[21]}}, noise_sum};
      end else begin
        wr_data = count_reciprocal(job_paths);
      end
    end
  end

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      engine <= '0;
      count <= 6'd0;
    end else begin
      case (phase)
        IDLE: begin
          count <= 6'd0;
          if (go && eng_done[engine]) begin
            phase <= EIGEN;
          end
        end
        EIGEN: begin
          if (count < 6'd12) begin
            count <= count + 6'd1;
          end
          if (delay_last) begin
            phase <= SELECT;
          end
        end
        SELECT: begin
          phase <= COUNT;
        end
        COUNT: begin
          count <= 6'd0;
          phase <= VECTORS;
        end
        VECTORS: begin
          if (count < 6'd48) begin
            count <= count + 6'd1;
          end
          if (delay_last) begin
            count <= 6'd0;
            phase <= SCALAR_WRITES;
          end
        end
        SCALAR_WRITES: begin
          count <= count + 6'd1;
          if (count == 6'd13) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          engine <= (32'(engine) == NUM_ENGINES - 1) ? '0 : engine + 1'b1;
        end
      endcase
    end
  end

  assign loaded = phase == FINISH;

endmodule
