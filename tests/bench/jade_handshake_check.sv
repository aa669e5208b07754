// Held word of each clock-crossing handshake, stable while its request is open
module jade_tb_handshake_checker #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] held
);

  // The destination copies the word at one of its own edges while the request
  // is high, so a change then could reach it half old and half new. The
  // crossing is listed as qualified on this condition alone.
  held_stable: assert property (@(posedge src_clk) disable iff (!src_rst_n) request |=> $stable(held))
    else $error("%m: held word changed while its request was open");

endmodule

// Both handshakes of the register block are bound, since the crossing covers both.
bind jade_handshake jade_tb_handshake_checker #(
  .WIDTH (WIDTH)
) u_held_check (
  .src_clk   (src_clk),
  .src_rst_n (src_rst_n),
  .request   (request),
  .held      (held)
);
