`timescale 1ns/1ps

// Four-state reset check of a netlist, from all X
module tb_xprop;

  localparam real CORE_PERIOD = 0.952;
  localparam real FABRIC_PERIOD = 2.5;

  // minimum reset lengths, in cycles of the reset's own clock
  localparam int CORE_RESET_CYCLES = 10;
  localparam int FABRIC_RESET_CYCLES = 11;

  // outputs are judged from this many cycles of their own clock after the
  // reset pin rises, until the end of the run
  localparam int SETTLE_CYCLES = 3;
  localparam real ASSERT_TIME = 5.1;
  localparam real RUN_AFTER_RELEASE = 150.0;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  // The manager holds ahb_hready high, as the register port requires, and
  // presents no transfer.
  jade dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // every flip-flop of the netlist, by name
  `include "flops.svh"

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  string which;
  bit    use_core;
  bit    use_fabric;
  bit    judge_core = 1'b0;
  bit    judge_fabric = 1'b0;
  int    errors = 0;
  logic [FLOP_COUNT-1:0] core_reset_flops = '0;
  logic [FLOP_COUNT-1:0] fabric_reset_flops = '0;
  logic [2*FLOP_COUNT-1:0] known_before;

  // A flip-flop has a reset if its D input or its output becomes known as the
  // reset is asserted, while every flip-flop still holds X. The output covers
  // the synchronisers' asynchronous reset.
  function automatic logic [2*FLOP_COUNT-1:0] known_pins();
    logic [2*FLOP_COUNT-1:0] known;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      known[index] = !$isunknown(flop_d[index]);
      known[FLOP_COUNT + index] = !$isunknown(flop_q[index]);
    end
    return known;
  endfunction

  function automatic logic [FLOP_COUNT-1:0] newly_known(logic [2*FLOP_COUNT-1:0] earlier, logic [2*FLOP_COUNT-1:0] later);
    logic [2*FLOP_COUNT-1:0] changed = later & ~earlier;
    return changed[FLOP_COUNT-1:0] | changed[2*FLOP_COUNT-1:FLOP_COUNT];
  endfunction

  function automatic int count(logic [FLOP_COUNT-1:0] bits);
    int total = 0;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      total += int'(bits[index]);
    end
    return total;
  endfunction

  task automatic check_flops(string reset, logic [FLOP_COUNT-1:0] expected);
    int unknown = 0;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      if (expected[index] && $isunknown(flop_q[index])) begin
        if (unknown < 20) $display("  still X at the end of %s reset: %s", reset, flop_name[index]);
        unknown++;
      end
    end
    $display("%s reset: %0d flip-flops with a reset, %0d of them X when the pin rises", reset, count(expected), unknown);
    if (count(expected) == 0) begin
      $error("no flip-flop takes the %s reset", reset);
      errors++;
    end
    if (unknown != 0) begin
      $error("%0d flip-flops with a %s reset are X at its end", unknown, reset);
      errors++;
    end
  endtask

  // control outputs, each judged on the falling edge of its own clock
  string output_name [6] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ahb_hreadyout", "ahb_hresp", "irq"};
  int    unknown_samples [6] = '{0, 0, 0, 0, 0, 0};

  always @(negedge core_clk) begin
    if (judge_core) begin
      if ($isunknown(s_axis_tready)) unknown_samples[0]++;
      if ($isunknown(m_axis_tvalid)) unknown_samples[1]++;
      if ($isunknown(m_axis_tlast)) unknown_samples[2]++;
    end
  end

  always @(negedge fabric_clk) begin
    if (judge_fabric) begin
      if ($isunknown(ahb_hreadyout)) unknown_samples[3]++;
      if ($isunknown(ahb_hresp)) unknown_samples[4]++;
      if ($isunknown(irq)) unknown_samples[5]++;
    end
  end

  // A reset used alone leaves the other reset asserted from the start to the
  // end, so that the other domain is known and quiet rather than X.
  initial begin
    if (!$value$plusargs("reset=%s", which)) which = "both";
    use_core = which == "core" || which == "both";
    use_fabric = which == "fabric" || which == "both";
    if (!use_core && !use_fabric) begin
      $error("unknown reset %s", which);
      $finish;
    end
    $display("reset %s from all X, %0d flip-flops in the netlist", which, FLOP_COUNT);
    if (!use_core) core_rst_n = 1'b0;
    if (!use_fabric) fabric_rst_n = 1'b0;

    // Assertion is asynchronous. When both are used the fabric reset follows
    // 2 ps after the core reset, so that each one's flip-flops can be told apart.
    #(ASSERT_TIME);
    if (use_core) begin
      known_before = known_pins();
      core_rst_n = 1'b0;
      #0.001;
      core_reset_flops = newly_known(known_before, known_pins());
    end
    if (use_fabric) begin
      #0.001;
      known_before = known_pins();
      fabric_rst_n = 1'b0;
      #0.001;
      fabric_reset_flops = newly_known(known_before, known_pins());
    end
  end

  initial begin
    #(ASSERT_TIME + CORE_RESET_CYCLES * CORE_PERIOD - 0.001);
    if (use_core) begin
      check_flops("core", core_reset_flops);
      #0.001;
      core_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      judge_core = 1'b1;
    end
  end

  initial begin
    #(ASSERT_TIME + 0.003 + FABRIC_RESET_CYCLES * FABRIC_PERIOD - 0.001);
    if (use_fabric) begin
      check_flops("fabric", fabric_reset_flops);
      #0.001;
      fabric_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge fabric_clk);
      judge_fabric = 1'b1;
    end
  end

  initial begin
    #(ASSERT_TIME + FABRIC_RESET_CYCLES * FABRIC_PERIOD + RUN_AFTER_RELEASE);
    for (int index = 0; index < 6; index++) begin
      if (index < 3 ? judge_core : judge_fabric) begin
        $display("%-13s unknown in %0d samples after the settling cycles", output_name[index], unknown_samples[index]);
        if (unknown_samples[index] != 0) begin
          $error("%s is unknown after the %s reset", output_name[index], index < 3 ? "core" : "fabric");
          errors++;
        end
      end
    end
    $display("final values: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ahb_hreadyout %b ahb_hresp %b irq %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
