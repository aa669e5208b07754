// Pivot sequencer of the engine.
// After a load it starts a pivot every PERIOD cycles in cyclic row order and
// drives its angle read, its W2 writes and its 22 lane pairs from a phase
// count. The pair holding the next pivot's a_pq is issued first. It also
// counts the cycles of each matrix and the pivot turnaround.
module jade_engine_sequencer #(
  parameter int ENGINE_ID   = 0,
  parameter int TAG_BITS    = 35,
  parameter int ANGLE_DEPTH = 9,
  parameter int LANE_DEPTH  = 9
) (
  input  logic                clk,
  input  logic                rst_n,

  // load bus
  input  logic                load_valid,
  input  logic [1:0]          load_sel,
  input  logic [6:0]          load_addr,
  input  logic [17:0]         load_data,
  input  logic                load_last,
  input  logic [5:0]          load_exp,
  input  logic [TAG_BITS-1:0] load_tag,

  // status and results
  output logic                idle,
  output logic                done,
  output logic [5:0]          res_exp,
  output logic [TAG_BITS-1:0] res_tag,
  input  logic                res_release,

  // register file control
  output logic                vector_init,
  output logic [11:0]         p_select,
  output logic [11:0]         q_select,
  output logic                angle_capture,
  output logic                angle_settled,
  output logic [6:0]          angle_addr_pp,
  output logic [6:0]          angle_addr_qq,
  output logic [6:0]          angle_addr_pq,
  output logic                write2_valid,
  output logic [6:0]          write2_addr,
  output logic [17:0]         write2_data,

  // angle unit results
  input  logic [17:0]         new_pp,
  input  logic [17:0]         new_qq,

  // lane issue: the address register, then the read cycle
  output logic                issue_valid,
  output logic [7:0]          issue_addr0,
  output logic [7:0]          issue_addr1,
  output logic                read_valid,
  output logic [7:0]          read_addr0,
  output logic [7:0]          read_addr1,
  output logic                read_first,
  output logic                read_last,

  // lane writes
  input  logic                write_valid,
  input  logic                write_first,
  input  logic                write_last,

  // counters
  output logic                cycles_valid,
  output logic [15:0]         cycles,
  output logic [3:0]          turnaround_max
);

  localparam int SIZE = 12;
  localparam int MATRIX_WORDS = 78;
  localparam int PAIRS = 22;
  localparam int MATRIX_PAIRS = 10;
  localparam int PIVOTS = 6 * 66;
  localparam int LOOP = ANGLE_DEPTH + LANE_DEPTH + 3;
  localparam int PERIOD = (LOOP > PAIRS) ? LOOP : PAIRS;
  localparam int ISSUE_PHASE = ANGLE_DEPTH - 1;
  localparam int ZERO_PHASE = ANGLE_DEPTH + 2;
  localparam int PP_PHASE = ANGLE_DEPTH + 4;
  localparam int QQ_PHASE = ANGLE_DEPTH + 5;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DONE
  } state_t;

  function automatic logic [6:0] entry(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] row;
    logic [3:0] col;
    logic [6:0] base;
    row = (a < b) ? a : b;
    col = (a < b) ? b : a;
    case (row)
      4'd0:    base = 7'd0;
      4'd1:    base = 7'd11;
      4'd2:    base = 7'd21;
      4'd3:    base = 7'd30;
      4'd4:    base = 7'd38;
      4'd5:    base = 7'd45;
      4'd6:    base = 7'd51;
      4'd7:    base = 7'd56;
      4'd8:    base = 7'd60;
      4'd9:    base = 7'd63;
      4'd10:   base = 7'd65;
      default: base = 7'd66;
    endcase
    return base + 7'(col);
  endfunction

  state_t state;
  logic   load_hit;

  assign load_hit = load_valid && (load_sel == 2'(ENGINE_ID)) && (state == IDLE || state == LOAD);
  assign idle = (state == IDLE);
  assign done = (state == DONE);

  // load words, registered before W2
  logic        load_write;
  logic [6:0]  load_write_addr;
  logic [17:0] load_write_data;
  logic        run_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write <= 1'b0;
      run_start <= 1'b0;
    end else begin
      load_write <= load_hit;
      run_start <= load_hit && load_last;
    end
  end

  always_ff @(posedge clk) begin
    load_write_addr <= load_addr;
    load_write_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (load_hit && load_last) begin
      res_exp <= load_exp;
      res_tag <= load_tag;
    end
  end

  // engine state
  logic [8:0] pivot_count;
  logic [4:0] phase;
  logic       angle_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      vector_init <= 1'b0;
    end else begin
      vector_init <= (state == IDLE) && load_hit;
      case (state)
        IDLE: begin
          if (load_hit) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (run_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (write_valid && write_last) begin
            state <= DONE;
          end
        end
        default: begin
          if (res_release) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // pivot order and angle capture
  logic [3:0] pivot_p;
  logic [3:0] pivot_q;
  logic [3:0] angle_p;
  logic [3:0] angle_q;

  assign angle_capture = (state == RUN) && (phase == 5'd0) && (pivot_count != 9'(PIVOTS));
  assign angle_addr_pp = entry(pivot_p, pivot_p);
  assign angle_addr_qq = entry(pivot_q, pivot_q);
  assign angle_addr_pq = entry(pivot_p, pivot_q);

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      pivot_p <= 4'd0;
      pivot_q <= 4'd1;
      p_select <= 12'b1;
      q_select <= 12'b10;
      pivot_count <= '0;
    end else if (angle_capture) begin
      pivot_count <= pivot_count + 9'd1;
      if (pivot_q != 4'(SIZE - 1)) begin
        pivot_q <= pivot_q + 4'd1;
        q_select <= q_select << 1;
      end else if (pivot_p != 4'(SIZE - 2)) begin
        pivot_p <= pivot_p + 4'd1;
        pivot_q <= pivot_p + 4'd2;
        p_select <= p_select << 1;
        q_select <= p_select << 2;
      end else begin
        pivot_p <= 4'd0;
        pivot_q <= 4'd1;
        p_select <= 12'b1;
        q_select <= 12'b10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (angle_capture) begin
      angle_p <= pivot_p;
      angle_q <= pivot_q;
    end
  end

  // pivot phase, 0 in the angle unit's read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (run_start) begin
      phase <= '0;
    end else if (phase == 5'(PERIOD - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // W2: load, then the zeroed a_pq and the new diagonal pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_pending <= 1'b0;
    end else if (angle_capture) begin
      angle_pending <= 1'b1;
    end else if (phase == 5'(QQ_PHASE)) begin
      angle_pending <= 1'b0;
    end
  end

  always_comb begin
    write2_valid = load_write;
    write2_addr = load_write_addr;
    write2_data = load_write_data;
    if (angle_pending && phase == 5'(ZERO_PHASE)) begin
      write2_valid = 1'b1;
      write2_addr = entry(angle_p, angle_q);
      write2_data = '0;
    end else if (angle_pending && phase == 5'(PP_PHASE)) begin
      write2_valid = 1'b1;
      write2_addr = entry(angle_p, angle_p);
      write2_data = new_pp;
    end else if (angle_pending && phase == 5'(QQ_PHASE)) begin
      write2_valid = 1'b1;
      write2_addr = entry(angle_q, angle_q);
      write2_data = new_qq;
    end
  end

  // lane issue
  logic        issue_active;
  logic [4:0]  issue_slot;
  logic [3:0]  issue_p;
  logic [3:0]  issue_q;
  logic [3:0]  issue_first_k;
  logic        issue_has_first;
  logic [11:0] issue_mask;
  logic        issue_final;
  logic        issue_load;
  logic [3:0]  lowest_k;
  logic [3:0]  issue_k;
  logic        from_first;

  assign issue_load = angle_pending && (phase == 5'(ISSUE_PHASE - 1));
  assign angle_settled = angle_pending && (phase == 5'(ANGLE_DEPTH + 1));

  always_comb begin
    lowest_k = '0;
    for (int k = SIZE - 1; k >= 0; k--) begin
      if (issue_mask[k]) begin
        lowest_k = 4'(k);
      end
    end
    from_first = issue_has_first && (issue_slot == '0);
    if (from_first) begin
      issue_k = issue_first_k;
    end else if (issue_slot < 5'(MATRIX_PAIRS)) begin
      issue_k = lowest_k;
    end else begin
      issue_k = 4'(issue_slot - 5'(MATRIX_PAIRS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (issue_load) begin
      issue_active <= 1'b1;
    end else if (issue_slot == 5'(PAIRS - 1)) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_p <= angle_p;
      issue_q <= angle_q;
      issue_slot <= '0;
      issue_final <= (pivot_count == 9'(PIVOTS));
      if (angle_q != 4'(SIZE - 1)) begin
        issue_has_first <= 1'b1;
        issue_first_k <= angle_q + 4'd1;
        issue_mask <= ~((12'b1 << angle_p) | (12'b1 << angle_q) | (12'b1 << (angle_q + 4'd1)));
      end else if (angle_p == 4'(SIZE - 3)) begin
        issue_has_first <= 1'b1;
        issue_first_k <= 4'(SIZE - 2);
        issue_mask <= ~((12'b1 << angle_p) | (12'b1 << angle_q) | (12'b1 << (SIZE - 2)));
      end else begin
        issue_has_first <= 1'b0;
        issue_first_k <= '0;
        issue_mask <= ~((12'b1 << angle_p) | (12'b1 << angle_q));
      end
    end else if (issue_active) begin
      issue_slot <= issue_slot + 5'd1;
      if (!from_first && issue_slot < 5'(MATRIX_PAIRS)) begin
        issue_mask[lowest_k] <= 1'b0;
      end
    end
  end

  // address register and read cycle
  logic issue_first;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid <= issue_active;
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot < 5'(MATRIX_PAIRS)) begin
      issue_addr0 <= {1'b0, entry(issue_p, issue_k)};
      issue_addr1 <= {1'b0, entry(issue_q, issue_k)};
    end else begin
      issue_addr0 <= 8'(MATRIX_WORDS) + 8'(SIZE) * 8'(issue_p) + 8'(issue_k);
      issue_addr1 <= 8'(MATRIX_WORDS) + 8'(SIZE) * 8'(issue_q) + 8'(issue_k);
    end
    issue_first <= from_first;
    issue_last <= issue_final && (issue_slot == 5'(PAIRS - 1));
    read_addr0 <= issue_addr0;
    read_addr1 <= issue_addr1;
    read_first <= issue_first;
    read_last <= issue_last;
  end

  // matrix cycles, from the first load word to done
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycles <= '0;
      cycles_valid <= 1'b0;
    end else begin
      cycles_valid <= 1'b0;
      if (state == IDLE && load_hit) begin
        cycle_count <= 16'd1;
      end else begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (state == RUN && write_valid && write_last) begin
        cycles <= cycle_count + 16'd1;
        cycles_valid <= 1'b1;
      end
    end
  end

  // turnaround, from the write of the next a_pq to its capture
  logic       measuring;
  logic [3:0] turnaround;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      turnaround <= '0;
      turnaround_max <= '0;
    end else if (write_valid && write_first) begin
      measuring <= 1'b1;
      turnaround <= 4'd2;
    end else if (measuring && angle_capture) begin
      measuring <= 1'b0;
      if (turnaround > turnaround_max) begin
        turnaround_max <= turnaround;
      end
    end else if (measuring && turnaround != 4'd15) begin
      turnaround <= turnaround + 4'd1;
    end
  end

  // W2 targets are never read while pending, and loads come only when idle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (load_valid && load_sel == 2'(ENGINE_ID)) begin
        assert (state == IDLE || state == LOAD);
      end
      if (angle_capture) begin
        assert (!angle_pending);
      end
      if (read_valid && angle_pending && phase <= 5'(ZERO_PHASE)) begin
        assert (read_addr0 != {1'b0, entry(angle_p, angle_q)} && read_addr1 != {1'b0, entry(angle_p, angle_q)});
      end
      if (read_valid) begin
        for (int r = 0; r < SIZE; r++) begin
          assert (read_addr0 != {1'b0, entry(4'(r), 4'(r))} && read_addr1 != {1'b0, entry(4'(r), 4'(r))});
        end
      end
    end
  end

endmodule
