// How the output unit uses its divider, checked on the original RTL

// no start while a division is open
module divider_start_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic done,
  input logic prepare,
  input logic busy
);

  logic open;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
    if (!rst_n) begin
      open <= 1'b0;
    end else if (start) begin
      open <= 1'b1;
    end else if (done) begin
      open <= 1'b0;
    end
  end

  // The rule is checked in reset cycles too, because the miter assumes it
  // in every cycle after the first.
  always_comb begin
    if (checking) begin
`ifndef RULES_ONLY
      assert (open == (prepare || busy || done));
`endif
      if (start) begin
        assert (!open);
      end
    end
  end

endmodule

// the result and the saturation flag are read only when the divider is done
module divider_read_check (
  input logic       clk,
  input logic       serial_write,
  input logic [3:0] kind,
  input logic       divider_done
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (checking && serial_write && kind != 4'd6) begin
      assert (divider_done);
    end
  end

endmodule

bind jade_out_divider divider_start_check u_start_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .start   (start),
  .done    (done),
  .prepare (prepare),
  .busy    (busy)
);

bind jade_out_core divider_read_check u_read_check (
  .clk          (clk),
  .serial_write (serial_write),
  .kind         (kind),
  .divider_done (divider_done)
);

// reset in the first cycle, free after it
module out_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    eng_done,
  input  logic [11:0]   eng_exp,
  input  logic [69:0]   eng_tag,
  input  logic [35:0]   res_data0,
  input  logic [35:0]   res_data1,
  input  logic          m_axis_tready
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  jade_out #(
    .NUM_ENGINES (2)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .eng_done      (eng_done),
    .eng_exp       (eng_exp),
    .eng_tag       (eng_tag),
    .res_rd_en     (),
    .res_addr0     (),
    .res_addr1     (),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_release   (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready),
    .ev_result_out ()
  );

  // Invariants for the induction. The core starts only from the fetch, while
  // the unit is in FETCH and the core is stopped, and a stopped core has no
  // serial step open. While it waits, the instruction holds, and exactly the
  // serial unit of its kind is open.
  logic       running;
  logic       loaded;
  logic       waiting;
  logic [3:0] kind;
  logic       divider_open;
  logic       cordic_open;
  logic       divide_kind;
  logic       cordic_kind;

  assign running = u_out.u_core.running;
  assign loaded = u_out.u_core.loaded;
  assign waiting = u_out.u_core.waiting;
  assign kind = u_out.u_core.kind;
  assign divider_open = u_out.u_core.u_divider.prepare || u_out.u_core.u_divider.busy
                        || u_out.u_core.u_divider.finish;
  assign cordic_open = u_out.u_core.u_cordic.prepare || u_out.u_core.u_cordic.busy
                       || u_out.u_core.u_cordic.finish || u_out.u_core.u_cordic.result_valid;
  assign divide_kind = kind == 4'd4 || kind == 4'd5;
  assign cordic_kind = kind == 4'd6 || kind == 4'd7 || kind == 4'd10;

  // phase codes: fetch IDLE 0, unit FETCH 0 and RUN 1
`ifndef RULES_ONLY
  always_comb begin
    if (!first) begin
      assert (u_out.u_fetch.phase == 3'd0 || u_out.phase == 2'd0);
      assert (u_out.phase == 2'd1 || !running);
      assert (!waiting || (running && loaded));
      assert (!waiting || divide_kind || cordic_kind);
      assert (divider_open == (waiting && divide_kind));
      assert (cordic_open == (waiting && cordic_kind));
      assert ($countones({u_out.u_core.u_divider.prepare, u_out.u_core.u_divider.busy,
                          u_out.u_core.u_divider.finish}) <= 1);
      assert ($countones({u_out.u_core.u_cordic.prepare, u_out.u_core.u_cordic.busy,
                          u_out.u_core.u_cordic.finish, u_out.u_core.u_cordic.result_valid}) <= 1);
    end
  end
`endif

endmodule
