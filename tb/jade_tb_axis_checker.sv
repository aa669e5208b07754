`timescale 1ns/1ps

// AXI4-Stream rules on one stream, seen from outside the block
module jade_tb_axis_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_drives_valid,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  output int unsigned errors,
  output longint unsigned transfers
);

  logic        held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int unsigned run_in = 0;

  initial errors = 0;
  initial transfers = 0;

  task automatic flag(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s: %s", $realtime, block_drives_valid ? "m_axis" : "s_axis", text);
  endtask

  // The block gates its side of the handshake with the synchronised reset,
  // which asserts with the port, so the check runs just after the falling edge.
  always @(negedge rst_n) begin
    #0.001;
    if (block_drives_valid && tvalid !== 1'b0)
      flag("tvalid not low at once when reset is asserted");
    if (!block_drives_valid && tready !== 1'b0)
      flag("tready not low at once when reset is asserted");
  end

  // At power-up the reset synchroniser is unknown until the first edge.
  logic powered = 1'b0;

  always @(posedge clk) begin
    powered <= 1'b1;

    // no transfer in reset
    if (!rst_n) begin
      run_in = 0;
      held <= 1'b0;
      if (powered && block_drives_valid && tvalid !== 1'b0)
        flag("tvalid high in reset");
      if (powered && !block_drives_valid && tready !== 1'b0)
        flag("tready high in reset");
    end else begin
      if (run_in < 1000)
        run_in++;

      // known values
      if (block_drives_valid && run_in > 4 && $isunknown(tvalid))
        flag("tvalid unknown");
      if (!block_drives_valid && run_in > 4 && $isunknown(tready))
        flag("tready unknown");
      if (tvalid === 1'b1 && ($isunknown(tdata) || $isunknown(tlast) || $isunknown(tready)))
        flag("tdata, tlast or tready unknown while tvalid is high");

      // valid and payload held until taken
      if (held) begin
        if (tvalid !== 1'b1)
          flag("tvalid fell before the transfer");
        else if (tdata !== held_data || tlast !== held_last)
          flag($sformatf("payload changed before the transfer (%h to %h)", held_data, tdata));
      end

      if (tvalid === 1'b1 && tready === 1'b1)
        transfers++;

      held <= tvalid === 1'b1 && tready !== 1'b1;
      held_data <= tdata;
      held_last <= tlast;
    end
  end

endmodule
