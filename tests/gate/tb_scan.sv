`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist
module tb_scan;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;

  // lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  jade dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both shift clocks run in phase. Chain 15 is the only one on fabric_clk.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;

  // one 31-bit LFSR per chain, each from its own seed
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int longest;
  int cycles;
  logic [30:0] lfsr [16];
  logic history [16][$];
  int early [16];
  int checked [16];
  int wrong [16];
  int first_wrong [16];
  int failures;

  // Each cycle samples the outputs just before the falling edge's new input,
  // so bit j, applied before rising edge j, is due after rising edge j + L - 1.
  initial begin
    longest = longest_chain();
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 31'h1234_567 + 31'(chain * 7919);
      early[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = longest + CHECKED_BITS;
    $display("scan shift: %0d cycles of %0.1f ns, longest chain %0d", cycles, SHIFT_PERIOD, longest);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (cycle - CHAIN_LENGTH[chain] < history[chain].size()) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
      @(negedge core_clk);
    end

    // Every chain starts unknown, so a known output before its length means
    // a shorter chain than the netlist shows.
    failures = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %2d: length %5d, inverts %0d, %4d bits checked, %0d wrong, %0d known before its length",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], wrong[chain], early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] < CHECKED_BITS || CHAIN_LENGTH[chain] == 0) begin
        $error("chain %0d fails, first wrong bit at cycle %0d", chain, first_wrong[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

  function automatic int longest_chain();
    int result = 0;
    for (int chain = 0; chain < 16; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  initial begin
    #((longest_chain() + CHECKED_BITS + 100) * SHIFT_PERIOD);
    $error("watchdog");
    $finish;
  end

endmodule
