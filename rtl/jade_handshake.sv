// A word crosses from the source clock to the destination clock by a
// four-phase request and acknowledge. The source loads the held word only while
// the handshake is idle, and the destination copies it once per rising request.
// A reset on either side clears the request or the copy, never the held word,
// so the destination always takes either the old word or the new one.
module jade_handshake #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic             launch;
  logic             capture;

  // source side
  assign src_ready = src_rst_n && !request && !acknowledge_sync;
  assign launch = src_valid && src_ready;

  // The held word has neither a reset nor a clock gate. A gate opened by the
  // reset would reload it while the destination may still be copying it.
  always_ff @(posedge src_clk) begin
    if (launch) begin
      held <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  jade_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // destination side
  jade_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge follows the request through a destination reset. A word
  // that arrives in reset is acknowledged and dropped, and a word copied before
  // the reset is not copied again after it.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  assign capture = dst_rst_n && request_sync && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      dst_valid <= capture;
      if (capture) begin
        dst_data <= held;
      end
    end
  end

endmodule
