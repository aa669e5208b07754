// Original and mutated divider side by side, on the same inputs
module divider_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input logic               root,
  input logic signed [23:0] a,
  input logic signed [23:0] b
);

  logic        done_original;
  logic [23:0] result_original;
  logic        sat_original;
  logic        done_mutant;
  logic [23:0] result_mutant;
  logic        sat_mutant;

  jade_out_divider u_original (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .root   (root),
    .a      (a),
    .b      (b),
    .done   (done_original),
    .result (result_original),
    .sat    (sat_original)
  );

  jade_out_divider_mutant u_mutant (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .root   (root),
    .a      (a),
    .b      (b),
    .done   (done_mutant),
    .result (result_mutant),
    .sat    (sat_mutant)
  );

  // reset in the first cycle, free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // The core starts a division only when none is open, as the bound
  // checker proves on the output unit.
  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (start) begin
      open <= 1'b1;
    end else if (done_original) begin
      open <= 1'b0;
    end
  end

  always_comb begin
    if (start && !first) begin
      assume (!open);
    end
  end

  // Invariants for the induction. Both copies hold the same registers but
  // forced once they have loaded them, and forced differs at most in the first
  // busy cycle, when the mutant still holds the word from before prepare.
  logic started;
  logic prepared;

  always_ff @(posedge clk) begin
    started <= first ? start : started | start;
    prepared <= !first && (prepared | u_original.prepare);
  end

  logic forced_next;

  assign forced_next = u_original.root_mode ? u_original.a_raw[23]
                                            : (u_original.magnitude_b == 24'd0) | u_original.too_large;

  always_comb begin
    if (!first) begin
      assert (u_original.prepare == u_mutant.prepare);
      assert (u_original.busy == u_mutant.busy);
      assert (u_original.finish == u_mutant.finish);
      assert (!(u_original.prepare || u_original.busy || u_original.finish) || open);
      assert (!(u_original.prepare && u_original.finish));
      assert (!u_original.prepare || started);
      assert (!prepared || started);
      if (started) begin
        assert (u_original.root_mode == u_mutant.root_mode);
        assert (u_original.a_raw == u_mutant.a_raw);
        assert (u_original.b_raw == u_mutant.b_raw);
      end
      if (prepared) begin
        assert (u_original.step == u_mutant.step);
        assert (u_original.negative == u_mutant.negative);
        assert (u_original.forced_value == u_mutant.forced_value);
        assert (u_original.denominator == u_mutant.denominator);
        assert (u_original.quotient == u_mutant.quotient);
        assert (u_original.divisor == u_mutant.divisor);
        assert (u_original.remainder == u_mutant.remainder);
        assert (u_original.root_value == u_mutant.root_value);
        assert (u_original.root_bit == u_mutant.root_bit);
      end
      if (u_original.busy || u_original.finish) begin
        assert (prepared);
        assert (u_original.forced == forced_next);
      end
      if ((u_original.busy && u_original.step != 5'd0) || u_original.finish) begin
        assert (u_original.forced == u_mutant.forced);
      end
    end
  end

  // done everywhere, and the result and flag where done is high
  always_comb begin
    if (!first) begin
      assert (done_original == done_mutant);
      if (done_original) begin
        assert (result_original == result_mutant);
        assert (sat_original == sat_mutant);
      end
    end
  end

endmodule
