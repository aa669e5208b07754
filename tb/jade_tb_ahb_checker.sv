`timescale 1ns/1ps

// AHB-Lite subordinate rules at the register port
module jade_tb_ahb_checker #(
  parameter int MAX_WAITS = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        irq,
  output int unsigned errors,
  output int unsigned error_responses,
  output int unsigned wait_cycles
);

  logic        data_phase = 1'b0;
  logic        data_read;
  logic [11:0] data_addr;
  logic        error_first = 1'b0;
  int unsigned waits = 0;
  int unsigned run_in = 0;
  int unsigned reset_edges = 0;
  logic        powered_at_reset = 1'b0;
  logic        stalled = 1'b0;
  logic [18:0] stalled_control;

  initial begin
    errors = 0;
    error_responses = 0;
    wait_cycles = 0;
  end

  task automatic flag(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ahb: %s", $realtime, text);
  endtask

  // hreadyout and hresp are gated by the synchronised reset, which asserts
  // with the port
  always @(negedge hresetn) begin
    #0.001;
    if (hreadyout !== 1'b0 || hresp !== 1'b0)
      flag("hreadyout or hresp not low at once when reset is asserted");
  end

  // At power-up the reset synchroniser is unknown until the first edge, so
  // the registers clear one edge later.
  logic powered = 1'b0;

  always @(posedge hclk) begin
    powered <= 1'b1;
    if (!hresetn) begin
      if (powered && (hreadyout !== 1'b0 || hresp !== 1'b0))
        flag("hreadyout or hresp high in reset");
      if (reset_edges > (powered_at_reset ? 0 : 1) && (hrdata !== '0 || irq !== 1'b0))
        flag("hrdata or irq not cleared from the first edge in reset");
      if (reset_edges == 0)
        powered_at_reset = powered;
      reset_edges++;
      run_in = 0;
      waits = 0;
      error_first <= 1'b0;
      stalled <= 1'b0;
    end else begin
      reset_edges = 0;
      if (run_in < 1000)
        run_in++;
      if (run_in > 4 && ($isunknown(hreadyout) || $isunknown(hresp)))
        flag("hreadyout or hresp unknown");

      // two-cycle error response
      if (error_first && !(hreadyout === 1'b1 && hresp === 1'b1))
        flag("second cycle of an error response is missing");
      if (!error_first && hreadyout === 1'b1 && hresp === 1'b1)
        flag("error response without its first cycle");
      if (hresp === 1'b1 && !data_phase)
        flag("error response outside a data phase");
      error_first <= hreadyout === 1'b0 && hresp === 1'b1;
      if (hreadyout === 1'b1 && hresp === 1'b1)
        error_responses++;

      // idle, busy and unselected transfers get a zero-wait OKAY
      if (!data_phase && run_in > 4 && !(hreadyout === 1'b1 && hresp === 1'b0))
        flag("no zero-wait OKAY after an idle or unselected address phase");

      // read data known at the end of an OKAY read
      if (data_phase && data_read && hreadyout === 1'b1 && hresp === 1'b0 && $isunknown(hrdata))
        flag($sformatf("read data unknown at address %h", data_addr));

      // wait states bounded
      if (data_phase && hreadyout === 1'b0) begin
        waits++;
        wait_cycles++;
        if (waits == MAX_WAITS)
          flag($sformatf("more than %0d wait states at address %h", MAX_WAITS, data_addr));
      end else begin
        waits = 0;
      end

      // the bench's own master holds its address phase through wait states
      if (stalled && {hsel, htrans, hwrite, hsize, haddr} !== stalled_control && htrans !== 2'b00)
        flag("master changed its address phase during a wait state");
      stalled <= hready === 1'b0 && hsel === 1'b1 && htrans[1] === 1'b1;
      stalled_control <= {hsel, htrans, hwrite, hsize, haddr};
    end

    // A data phase stays open through a reset, because hready is low in reset.
    if (hready === 1'b1) begin
      data_phase <= hsel === 1'b1 && htrans[1] === 1'b1;
      data_read <= hwrite === 1'b0;
      data_addr <= haddr;
    end
  end

endmodule
