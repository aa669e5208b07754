// One accumulation lane of the covariance unit, serving bank LANE.
// In snapshot cycle t the lane selects the operands of entry 8t + LANE. It
// forms u_r u_c + v_r v_c over the next two cycles and then adds it to the old
// entry, which its bank returns two cycles after the read.
module jade_cov_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic [11:0][16:0] u,
  input  logic [11:0][16:0] v,
  input  logic [9:0]        cycle_select,
  input  logic              add_first,
  input  logic [45:0]       old_entry,
  output logic [45:0]       new_entry
);

  localparam int ENTRIES = 78;

  function automatic int row_start(input int row);
    return 12 * row - row * (row - 1) / 2;
  endfunction

  function automatic int entry_row(input int entry);
    int row;
    row = 0;
    for (int r = 1; r < 12; r++) begin
      if (entry >= row_start(r)) begin
        row = r;
      end
    end
    return row;
  endfunction

  function automatic int entry_col(input int entry);
    return entry - row_start(entry_row(entry)) + entry_row(entry);
  endfunction

  // operands of this cycle's entry
  logic signed [16:0] u_row;
  logic signed [16:0] u_col;
  logic signed [16:0] v_row;
  logic signed [16:0] v_col;

  always_comb begin
    u_row = '0;
    u_col = '0;
    v_row = '0;
    v_col = '0;
    for (int t = 0; t < 10; t++) begin
      if (8 * t + LANE < ENTRIES && cycle_select[t]) begin
        u_row = u_row | u[entry_row(8 * t + LANE)];
        u_col = u_col | u[entry_col(8 * t + LANE)];
        v_row = v_row | v[entry_row(8 * t + LANE)];
        v_col = v_col | v[entry_col(8 * t + LANE)];
      end
    end
  end

  // operand registers
  logic signed [16:0] u_row_q;
  logic signed [16:0] u_col_q;
  logic signed [16:0] v_row_q;
  logic signed [16:0] v_col_q;

  always_ff @(posedge clk) begin
    u_row_q <= u_row;
    u_col_q <= u_col;
    v_row_q <= v_row;
    v_col_q <= v_col;
  end

  // partial products
  // Each product is split at bit 9 of its second operand, so a stage holds a
  // 17 x 10 and a 17 x 8 product and the sum follows in the next one.
  logic signed [26:0] u_low;
  logic signed [24:0] u_high;
  logic signed [26:0] v_low;
  logic signed [24:0] v_high;

  always_ff @(posedge clk) begin
    u_low  <= u_row_q * $signed({1'b0, u_col_q[8:0]});
    u_high <= u_row_q * $signed(u_col_q[16:9]);
    v_low  <= v_row_q * $signed({1'b0, v_col_q[8:0]});
    v_high <= v_row_q * $signed(v_col_q[16:9]);
  end

  // sum of both products
  logic signed [34:0] product_sum;

  always_ff @(posedge clk) begin
    product_sum <= 35'(u_low) + 35'(v_low) + (35'(u_high) <<< 9) + (35'(v_high) <<< 9);
  end

  // add to the old entry
  // The first snapshot of a matrix does not read its bank and adds to zero.
  always_ff @(posedge clk) begin
    new_entry <= (add_first ? 46'd0 : old_entry) + 46'(product_sum);
  end

endmodule
