// Input frame buffer around one 256x64 SRAM
module jade_inbuf (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_rd_out;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (wr_en | rd_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (macro_rd_out)
  );

  always_ff @(posedge clk) begin
    rd_data <= macro_rd_out;
  end

  // The two sides own the buffer in turn, so they never meet on the one port.
  one_side_at_a_time: assert property (@(posedge clk) !(wr_en === 1'b1 && rd_en === 1'b1));

endmodule
