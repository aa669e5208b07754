// Accumulator bank around one 32x46 register file
module jade_bank (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  logic [45:0] macro_rdata;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({46{1'b1}})
  );

  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
