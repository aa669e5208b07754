// Reset synchroniser, asserted at once and released after two edges
module jade_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // the only asynchronous reset of the block
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test mode passes the reset pin straight through, so that scan capture is
  // never held in reset by the synchroniser's own scan state.
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
