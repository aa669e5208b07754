// The mutated exponent register beside the original one, in one fetch. The
// mutant changes only that register's next state, and only job_exp reads it,
// so its outputs differ from the original's exactly where job_exp takes an
// exponent that differs from this shadow. NO_HOLD drops the engine's hold
// rule, and the check must then fail.
module exponent_shadow (
  input logic             clk,
  input logic             rst_n,
  input logic             go,
  input logic [1:0]       eng_done,
  input logic [1:0][5:0]  eng_exp,
  input logic [1:0][34:0] eng_tag,
  input logic [1:0][17:0] res_data0
);

  logic [1:0] res_release;

  jade_out_fetch #(
    .NUM_ENGINES (2)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .go          (go),
    .eng_done    (eng_done),
    .eng_exp     (eng_exp),
    .eng_tag     (eng_tag),
    .res_rd_en   (),
    .res_addr0   (),
    .res_addr1   (),
    .res_data0   (res_data0),
    .res_release (res_release),
    .wr_en       (),
    .wr_addr     (),
    .wr_data     (),
    .loaded      (),
    .job_seq     (),
    .job_paths   (),
    .job_exp     (),
    .job_weak    (),
    .job_capped  ()
  );

  // reset in the first cycle, with the shadow starting from the same word
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic [5:0] shadow;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (shadow == u_fetch.exponent);
    end
  end

  // the mutant's exponent register
  always_ff @(posedge clk) begin
    if (u_fetch.phase != 3'd0) begin
      shadow <= eng_exp[u_fetch.engine];
    end
  end

  // An engine holds done and its exponent from done until the release, as
  // the sequencer proof shows.
  logic [1:0]      holding = 2'b00;
  logic [1:0][5:0] held_exp;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      holding[e] <= rst_n && eng_done[e] && !res_release[e];
      held_exp[e] <= eng_exp[e];
    end
  end

`ifndef NO_HOLD
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (holding[e]) begin
        assume (eng_done[e]);
        assume (eng_exp[e] == held_exp[e]);
      end
    end
  end

`endif

  // phase codes: EIGEN 1, SELECT 2, COUNT 3, VECTORS 4, SCALAR_WRITES 5
  logic busy_phase;
  logic late_phase;

  assign busy_phase = u_fetch.phase inside {3'd1, 3'd2, 3'd3, 3'd4};
  assign late_phase = u_fetch.phase inside {3'd2, 3'd3, 3'd4} || (u_fetch.phase == 3'd1 && u_fetch.count != 6'd0);

  // invariants for the induction, then the word that job_exp takes
  always_comb begin
    if (!first) begin
`ifndef NO_HOLD
      if (u_fetch.release_engine) begin
        assert (u_fetch.phase == 3'd5);
      end
      if (busy_phase) begin
        assert (holding[u_fetch.engine]);
        assert (u_fetch.exponent == held_exp[u_fetch.engine]);
      end
      if (late_phase) begin
        assert (shadow == held_exp[u_fetch.engine]);
      end
`endif
      if (u_fetch.phase == 3'd4 && u_fetch.count == 6'd0) begin
        assert (shadow == u_fetch.exponent);
      end
    end
  end

endmodule
