// The engine holds its exponent from done until the release

module sequencer_hold_check (
  input logic       clk,
  input logic       rst_n,
  input logic       done,
  input logic       res_release,
  input logic [5:0] res_exp
);

  logic       holding = 1'b0;
  logic [5:0] held_exp;

  always_ff @(posedge clk) begin
    holding <= rst_n && done && !res_release;
    held_exp <= res_exp;
  end

  always_comb begin
    if (holding) begin
      assert (done);
      assert (res_exp == held_exp);
    end
  end

endmodule

bind jade_engine_sequencer sequencer_hold_check u_hold_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .done        (done),
  .res_release (res_release),
  .res_exp     (res_exp)
);

// both engine numbers, every input free
module sequencer_top (
  input logic        clk,
  input logic [1:0]  rst_n,
  input logic [1:0]  load_valid,
  input logic [3:0]  load_sel,
  input logic [13:0] load_addr,
  input logic [35:0] load_data,
  input logic [1:0]  load_last,
  input logic [11:0] load_exp,
  input logic [69:0] load_tag,
  input logic [1:0]  res_release,
  input logic [35:0] new_pp,
  input logic [35:0] new_qq,
  input logic [1:0]  write_valid,
  input logic [1:0]  write_first,
  input logic [1:0]  write_last
);

  for (genvar e = 0; e < 2; e++) begin : engines
    jade_engine_sequencer #(
      .ENGINE_ID (e)
    ) u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n[e]),
      .load_valid     (load_valid[e]),
      .load_sel       (load_sel[2*e +: 2]),
      .load_addr      (load_addr[7*e +: 7]),
      .load_data      (load_data[18*e +: 18]),
      .load_last      (load_last[e]),
      .load_exp       (load_exp[6*e +: 6]),
      .load_tag       (load_tag[35*e +: 35]),
      .idle           (),
      .done           (),
      .res_exp        (),
      .res_tag        (),
      .res_release    (res_release[e]),
      .vector_init    (),
      .p_select       (),
      .q_select       (),
      .angle_capture  (),
      .angle_settled  (),
      .angle_addr_pp  (),
      .angle_addr_qq  (),
      .angle_addr_pq  (),
      .write2_valid   (),
      .write2_addr    (),
      .write2_data    (),
      .new_pp         (new_pp[18*e +: 18]),
      .new_qq         (new_qq[18*e +: 18]),
      .issue_valid    (),
      .issue_addr0    (),
      .issue_addr1    (),
      .read_valid     (),
      .read_addr0     (),
      .read_addr1     (),
      .read_first     (),
      .read_last      (),
      .write_valid    (write_valid[e]),
      .write_first    (write_first[e]),
      .write_last     (write_last[e]),
      .cycles_valid   (),
      .cycles         (),
      .turnaround_max ()
    );
  end

endmodule
