// How the output unit uses its divider, checked on the original RTL

// no start while a division is open
module divider_start_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic done
);

  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (start) begin
      open <= 1'b1;
    end else if (done) begin
      open <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n && start) begin
      assert (!open);
    end
  end

endmodule

// the result and the saturation flag are read only when the divider is done
module divider_read_check (
  input logic       rst_n,
  input logic       serial_write,
  input logic [3:0] kind,
  input logic       divider_done
);

  always_comb begin
    if (rst_n && serial_write && kind != 4'd6) begin
      assert (divider_done);
    end
  end

endmodule

bind jade_out_divider divider_start_check u_start_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .done  (done)
);

bind jade_out_core divider_read_check u_read_check (
  .rst_n        (rst_n),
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
  input  logic          m_axis_tready,
  output logic [1:0]    res_rd_en,
  output logic [15:0]   res_addr0,
  output logic [15:0]   res_addr1,
  output logic [1:0]    res_release,
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  output logic          ev_result_out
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
    .res_rd_en     (res_rd_en),
    .res_addr0     (res_addr0),
    .res_addr1     (res_addr1),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_release   (res_release),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ev_result_out (ev_result_out)
  );

endmodule
