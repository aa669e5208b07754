--- a/tests/regs/run.sh
+++ b/tests/regs/run.sh
@@ -1,6 +1,7 @@
 #!/usr/bin/env bash
 # Register block bench: four seeds from all-X and one from a random start
-# state, at 1.05 GHz and for the 1.1 GHz grade. With the argument
+# state, at 1.05 GHz and for the 1.1 GHz grade. The READY model checks every
+# run, and the READY tests run at 1.05 GHz only. With the argument
 # short_core_reset it runs the grade with a core reset one cycle short, and
 # with tight_event_latency it holds the grade's events to 33 core cycles, one
 # under the worst that the grade's runs measure. Both must fail.
@@ -18,12 +19,13 @@
     echo "PASS $name: $(grep 'regs bench:' "$log")"
     echo "    $(grep 'reset lengths:' "$log")"
     echo "    $(grep 'event latency:' "$log")"
+    echo "    $(grep 'ready:' "$log")"
     echo "    $(grep 'core release:' "$log")"
     echo "    $(grep 'status after release:' "$log")"
   else
     echo "FAIL $name, see $log"
     grep -m 8 -E 'ERROR|error' "$log" | sed 's/^/    /'
-    grep -E 'reset lengths:|event latency:|core release:|status after release:|regs bench:' "$log" | sed 's/^/    /'
+    grep -E 'reset lengths:|event latency:|ready:|core release:|status after release:|regs bench:' "$log" | sed 's/^/    /'
     failed=$((failed + 1))
   fi
 }
--- a/tests/regs/tb_regs.sv
+++ b/tests/regs/tb_regs.sv
@@ -35,6 +35,10 @@
   int  core_reset_cycles = core_reset_length();
   int  event_loss_cycles = grade_1100() ? 32 : 31;
 
+  // The grade's runs leave out the READY tests, so that they keep the traffic
+  // and random sequences that its negative runs were measured with.
+  bit  ready_tests = !grade_1100();
+
   // configuration delivery, from a write's data phase to a clear STATUS
   localparam int DELIVERY_CYCLES = 20;
 
@@ -54,6 +58,11 @@
 
   localparam logic [31:0] DEFAULT_CONFIG = 32'h0100_2004;
 
+  // revision 1.1
+  localparam logic [31:0] VERSION_VALUE = 32'h0101_0002;
+  localparam int          READY_BIT     = 3;
+  localparam logic [31:0] READY_MASK    = 32'h8;
+
   localparam logic [1:0] IDLE   = 2'b00;
   localparam logic [1:0] BUSY   = 2'b01;
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -670,6 +679,77 @@
                    sent_results_out - base_results_out, where);
   endtask
 
+  // READY of revision 1.1 as the model has it, kept by the monitor at the end
+  // of the module
+  bit ready_model_on = 1'b0;
+  bit model_ready = 1'b0;
+  bit model_ready_enable = 1'b0;
+  int ready_events = 0;
+  int ready_events_checked = 0;
+  int ready_rises = 0;
+  int ready_wrong_cycles = 0;
+  int ready_reads_checked = 0;
+
+  // coverage of READY against resets, writes and clears
+  int ready_power_up = 0;
+  int ready_core_reset = 0;
+  int ready_fabric_reset = 0;
+  int ready_both_resets = 0;
+  int ready_config_write = 0;
+  int config_in_core_reset = 0;
+  int config_at_clear = 0;
+  int config_in_zero_cycle = 0;
+  int ready_meets_clear = 0;
+  int ready_enable_off = 0;
+  int ready_enable_on = 0;
+  int ready_random_rounds = 0;
+  int ready_random_resets = 0;
+
+  task automatic ready_mismatch(string text);
+    ready_wrong_cycles++;
+    if (ready_wrong_cycles <= 10) begin
+      failures++;
+      $error("%0t: %s", $realtime, text);
+    end
+  endtask
+
+  // READY events and rises from a mark on
+  int ready_events_marked = 0;
+  int ready_rises_marked = 0;
+
+  function automatic void mark_ready();
+    ready_events_marked = ready_events;
+    ready_rises_marked = ready_rises;
+  endfunction
+
+  // Exactly one READY since the mark, then read and cleared through the pins
+  task automatic expect_ready_once(string where);
+    bit [31:0] data;
+    if (ready_events - ready_events_marked != 1 || ready_rises - ready_rises_marked != 1) begin
+      fail($sformatf("STATUS cleared %0d times and READY rose %0d times %s, expected once",
+                     ready_events - ready_events_marked, ready_rises - ready_rises_marked, where));
+    end
+    read_word(IRQ_STATUS, data);
+    if (data[READY_BIT] !== 1'b1) begin
+      fail($sformatf("IRQ_STATUS reads %h %s, READY expected", data, where));
+    end
+    write_word(IRQ_STATUS, READY_MASK);
+    read_word(IRQ_STATUS, data);
+    if (data[READY_BIT] !== 1'b0) begin
+      fail($sformatf("IRQ_STATUS reads %h after READY was cleared %s", data, where));
+    end
+    mark_ready();
+  endtask
+
+  // IRQ_STATUS apart from READY, which the monitor checks on every read
+  task automatic expect_irq_status(bit [31:0] expected, string name);
+    bit [31:0] data;
+    read_word(IRQ_STATUS, data);
+    if ((data & ~READY_MASK) !== expected) begin
+      fail($sformatf("%s reads %h, expected %h apart from READY", name, data, expected));
+    end
+  endtask
+
   // test: power-up with both resets at their minimum, then the first accesses
   task automatic test_power_up();
     bit [31:0] data;
@@ -702,8 +782,12 @@
 
     wait_config_delivered(DEFAULT_CONFIG);
     read_word(VERSION, data);
-    if (data !== 32'h0100_0002) begin
-      fail($sformatf("VERSION reads %h", data));
+    if (data !== VERSION_VALUE) begin
+      fail($sformatf("VERSION reads %h, expected %h", data, VERSION_VALUE));
+    end
+    if (ready_tests) begin
+      expect_ready_once("after power-up");
+      ready_power_up++;
     end
   endtask
 
@@ -731,7 +815,7 @@
     expect_word(ID, 32'h4A41_4445, "ID");
     expect_word(CONTROL, 32'h0, "CONTROL");
     expect_word(CONFIG, DEFAULT_CONFIG, "CONFIG");
-    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS");
+    expect_irq_status(32'h0, "IRQ_STATUS");
     expect_word(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
     expect_word(STATUS, 32'h0, "STATUS");
     expect_word(MATRIX_CYCLES, 32'h0, "MATRIX_CYCLES");
@@ -790,7 +874,7 @@
 
     // writable registers and reserved bits
     write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_word(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
+    expect_word(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
     write_word(IRQ_ENABLE, 32'h0);
     write_word(CONTROL, 32'hFFFF_FFFE);
     expect_word(CONTROL, 32'h0, "CONTROL");
@@ -884,7 +968,7 @@
     check_since_base("after bursts");
     expect_word(MATRIX_CYCLES, 32'd10_388, "MATRIX_CYCLES");
     expect_word(MAX_TURNAROUND, 32'd4, "MAX_TURNAROUND");
-    expect_word(IRQ_STATUS, 32'h7, "IRQ_STATUS after events");
+    expect_irq_status(32'h7, "IRQ_STATUS after events");
     if (irq !== 1'b0) begin
       fail("irq high with every source disabled");
     end
@@ -900,9 +984,9 @@
     if (irq !== 1'b0) begin
       fail("irq high after its status was cleared");
     end
-    expect_word(IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing one bit");
+    expect_irq_status(32'h5, "IRQ_STATUS after clearing one bit");
     write_word(IRQ_STATUS, 32'h7);
-    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
+    expect_irq_status(32'h0, "IRQ_STATUS after clearing all");
 
     // clear counters, then read at once
     write_id = queue_transfer(1'b1, NONSEQ, 1'b1, CONTROL, 3'b010, 32'h1);
@@ -1082,7 +1166,7 @@
           end
           settle();
           check_since_base("after a quiet reset");
-          expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after a quiet reset");
+          expect_irq_status(32'h0, "IRQ_STATUS after a quiet reset");
           if (irq !== 1'b0) begin
             fail("irq after a quiet reset");
           end
@@ -1320,6 +1404,331 @@
     end
   endtask
 
+  // CONFIG words for the READY tests, all known to the torn-word check
+  bit [31:0] ready_pool[4];
+  bit [31:0] ready_config = DEFAULT_CONFIG;
+
+  function automatic bit [31:0] next_config();
+    bit [31:0] value;
+    do begin
+      value = ready_pool[$urandom_range(0, 3)];
+    end while (value == ready_config);
+    return value;
+  endfunction
+
+  // test: READY after a CONFIG write, never while the word is on its way
+  task automatic test_ready_config();
+    bit [31:0] data;
+    for (int round = 0; round < 8; round++) begin
+      ready_config = next_config();
+      write_word(CONFIG, ready_config);
+      read_word(IRQ_STATUS, data);
+      if (data[READY_BIT] !== 1'b0) begin
+        fail("READY set while the configuration is on its way to the core");
+      end
+      wait_config_delivered(ready_config);
+      expect_ready_once("after a CONFIG write");
+      ready_config_write++;
+    end
+  endtask
+
+  // test: READY after each reset alone and both together, at their minimum
+  // lengths and at every phase of a fabric cycle
+  task automatic test_ready_resets();
+    real offset;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int cycle = 0; cycle < 8; cycle++) begin
+        repeat (cycle) @(posedge fabric_clk);
+        offset = $urandom_range(0, 2499) / 1000.0;
+        #(offset);
+        pulse_resets(kind != 1, kind != 0, core_reset_cycles, FABRIC_RESET_CYCLES);
+        wait_fabric_running();
+        if (kind != 0) begin
+          ready_config = DEFAULT_CONFIG;
+        end
+        wait_config_delivered(ready_config);
+        case (kind)
+          0: begin
+            expect_ready_once("after a core reset");
+            ready_core_reset++;
+          end
+          1: begin
+            expect_ready_once("after a fabric reset");
+            ready_fabric_reset++;
+          end
+          default: begin
+            expect_ready_once("after both resets");
+            ready_both_resets++;
+          end
+        endcase
+      end
+    end
+  endtask
+
+  // test: a CONFIG write whose data phase ends from the assertion of a core
+  // reset to just after CORE_RESET falls
+  task automatic test_ready_config_in_core_reset();
+    real offset;
+    for (int cycle = 0; cycle < 7; cycle++) begin
+      ready_config = next_config();
+      @(posedge fabric_clk);
+      offset = $urandom_range(0, 2499) / 1000.0;
+      #(offset);
+      fork
+        pulse_resets(1'b1, 1'b0, core_reset_cycles, FABRIC_RESET_CYCLES);
+        begin
+          repeat (cycle) @(posedge fabric_clk);
+          write_word(CONFIG, ready_config);
+        end
+      join
+      wait_config_delivered(ready_config);
+      expect_ready_once("after a CONFIG write in a core reset");
+    end
+  endtask
+
+  // test: a second CONFIG write swept across the cycle in which the first
+  // one's STATUS clears
+  task automatic test_ready_config_at_clear();
+    bit [31:0] data;
+    for (int gap = 0; gap < 24; gap++) begin
+      for (int round = 0; round < 5; round++) begin
+        ready_config = next_config();
+        write_word(CONFIG, ready_config);
+        repeat (gap) @(posedge fabric_clk);
+        ready_config = next_config();
+        write_word(CONFIG, ready_config);
+        wait_config_delivered(ready_config);
+        read_word(IRQ_STATUS, data);
+        if (data[READY_BIT] !== 1'b1) begin
+          fail($sformatf("no READY after two CONFIG writes %0d cycles apart", gap));
+        end
+        write_word(IRQ_STATUS, READY_MASK);
+      end
+    end
+    mark_ready();
+  endtask
+
+  // test: READY clears back to back over a CONFIG write's delivery, so that
+  // the event meets a clear in the same cycle
+  task automatic test_ready_meets_clear();
+    int        ids[$];
+    result_t   result;
+    bit [31:0] data;
+    for (int round = 0; round < 8; round++) begin
+      ready_config = next_config();
+      ids.delete();
+      ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'b010, ready_config));
+      repeat (40) begin
+        ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_STATUS, 3'b010, round[0] ? 32'hF : READY_MASK));
+      end
+      foreach (ids[index]) begin
+        wait_result(ids[index], result);
+        if (result.resp !== 1'b0) begin
+          fail("write of a clear stream refused");
+        end
+      end
+      wait_config_delivered(ready_config);
+      read_word(IRQ_STATUS, data);
+      if (data[READY_BIT] !== 1'b0) begin
+        fail("READY still set after the clears that followed its event");
+      end
+    end
+    mark_ready();
+  endtask
+
+  // test: the READY enable off and on, before and after the event
+  task automatic test_ready_enable();
+    ready_config = next_config();
+    write_word(CONFIG, ready_config);
+    wait_config_delivered(ready_config);
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b0) begin
+      fail("irq high with READY set and its enable off");
+    end
+    ready_enable_off++;
+
+    // enable on, with READY set
+    write_word(IRQ_ENABLE, 32'hFFFF_FFF8);
+    expect_word(IRQ_ENABLE, READY_MASK, "IRQ_ENABLE with READY alone enabled");
+    if (irq !== 1'b1) begin
+      fail("irq low with READY set and enabled");
+    end
+    ready_enable_on++;
+
+    // enable off, then on again and READY cleared
+    write_word(IRQ_ENABLE, 32'h7);
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b0) begin
+      fail("irq high after the READY enable was cleared");
+    end
+    ready_enable_off++;
+    write_word(IRQ_ENABLE, READY_MASK);
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b1) begin
+      fail("irq low after the READY enable was set again");
+    end
+    write_word(IRQ_STATUS, READY_MASK);
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b0) begin
+      fail("irq high after READY was cleared");
+    end
+
+    // the event raises irq with the enable already on
+    ready_config = next_config();
+    write_word(CONFIG, ready_config);
+    wait_config_delivered(ready_config);
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b1) begin
+      fail("irq low after READY with its enable on");
+    end
+    ready_enable_on++;
+    write_word(IRQ_STATUS, READY_MASK);
+    write_word(IRQ_ENABLE, 32'h0);
+    mark_ready();
+  endtask
+
+  // test: CONFIG writes, resets, clears, enables and reads in random order
+  // and spacing, with core events now and then, checked by the model alone
+  bit random_core_reset = 1'b0;
+  bit random_fabric_reset = 1'b0;
+  bit random_events = 1'b0;
+
+  task automatic random_reset(bit core, bit fabric);
+    random_core_reset |= core;
+    random_fabric_reset |= fabric;
+    ready_random_resets++;
+    fork
+      begin
+        #($urandom_range(0, 2499) / 1000.0);
+        pulse_resets(core, fabric, core_reset_cycles, FABRIC_RESET_CYCLES);
+        if (core) begin
+          random_core_reset = 1'b0;
+        end
+        if (fabric) begin
+          random_fabric_reset = 1'b0;
+        end
+      end
+    join_none
+  endtask
+
+  task automatic test_ready_random(int rounds);
+    int          ids[$];
+    result_t     result;
+    bit [31:0]   data;
+    bit [11:0]   readable[3] = '{IRQ_STATUS, IRQ_ENABLE, STATUS};
+    for (int round = 0; round < rounds; round++) begin
+      case ($urandom_range(0, 11))
+        0, 1, 2: ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, CONFIG, 3'b010, ready_pool[$urandom_range(0, 3)]));
+        3: ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_ENABLE, 3'b010, $urandom()));
+        4: ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_STATUS, 3'b010, $urandom()));
+        5: begin
+          repeat ($urandom_range(2, 10)) begin
+            ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b1, IRQ_STATUS, 3'b010, READY_MASK));
+          end
+        end
+        6, 7: ids.push_back(queue_transfer(1'b1, NONSEQ, 1'b0, readable[$urandom_range(0, 2)], 3'b010, '0));
+        8: begin
+          if (!random_core_reset) begin
+            random_reset(1'b1, 1'b0);
+          end
+        end
+        9: begin
+          if (!random_fabric_reset) begin
+            random_reset(1'b0, 1'b1);
+          end
+        end
+        10: begin
+          if (!random_core_reset && !random_fabric_reset) begin
+            random_reset(1'b1, 1'b1);
+          end
+        end
+        default: begin
+          if (!random_events) begin
+            random_events = 1'b1;
+            fork
+              begin
+                send_events($urandom_range(1, 3), $urandom_range(0, 1), $urandom_range(0, 2), $urandom_range(0, 6));
+                random_events = 1'b0;
+              end
+            join_none
+          end
+        end
+      endcase
+      ready_random_rounds++;
+      repeat ($urandom_range(0, 12)) @(posedge fabric_clk);
+    end
+    wait (!random_core_reset && !random_fabric_reset && !random_events);
+    foreach (ids[index]) begin
+      wait_result(ids[index], result);
+    end
+
+    // back to a known state
+    wait_fabric_running();
+    settle();
+    read_word(CONFIG, data);
+    ready_config = data;
+    wait_config_delivered(ready_config);
+    write_word(IRQ_ENABLE, 32'h0);
+    write_word(IRQ_STATUS, 32'hF);
+    mark_ready();
+  endtask
+
+  task automatic test_ready();
+    bit [31:0] data;
+    foreach (ready_pool[index]) begin
+      ready_pool[index] = {$urandom()} & 32'hFFFF_FF00 | 32'(index + 1);
+      config_history.push_back(config_word(ready_pool[index]));
+    end
+    write_word(IRQ_ENABLE, 32'h0);
+    settle();
+    read_word(CONFIG, data);
+    ready_config = data;
+    wait_config_delivered(ready_config);
+    write_word(IRQ_STATUS, 32'hF);
+    mark_ready();
+
+    test_ready_config();
+    test_ready_resets();
+    test_ready_config_in_core_reset();
+    test_ready_config_at_clear();
+    test_ready_meets_clear();
+    test_ready_enable();
+    test_ready_random(400);
+  endtask
+
+  task automatic finish_ready();
+    string missing;
+    if (ready_wrong_cycles > 10) begin
+      fail($sformatf("%0d READY mismatches in all", ready_wrong_cycles));
+    end
+    if (ready_events_checked == 0) begin
+      fail("no READY event was checked");
+    end
+    if (ready_tests) begin
+      missing = "";
+      if (ready_power_up == 0) missing = {missing, " power-up"};
+      if (ready_core_reset == 0) missing = {missing, " core-reset"};
+      if (ready_fabric_reset == 0) missing = {missing, " fabric-reset"};
+      if (ready_both_resets == 0) missing = {missing, " both-resets"};
+      if (ready_config_write == 0) missing = {missing, " config-write"};
+      if (config_in_core_reset == 0) missing = {missing, " config-in-core-reset"};
+      if (config_at_clear == 0) missing = {missing, " config-at-clear"};
+      if (config_in_zero_cycle == 0) missing = {missing, " config-in-zero-cycle"};
+      if (ready_meets_clear == 0) missing = {missing, " event-meets-clear"};
+      if (ready_enable_off == 0) missing = {missing, " enable-off"};
+      if (ready_enable_on == 0) missing = {missing, " enable-on"};
+      if (ready_random_resets == 0) missing = {missing, " random-resets"};
+      if (missing != "") begin
+        fail({"READY cases not reached:", missing});
+      end
+    end
+    $display("ready: %0d events, %0d checked in their cycle, %0d rises seen, %0d bus reads checked, %0d wrong cycles; power-up %0d, core reset %0d, fabric reset %0d, both %0d, config write %0d, config in core reset %0d, config at the clear %0d, config in the zero cycle %0d, event met a clear %0d, enable off %0d, on %0d, random rounds %0d with %0d resets",
+             ready_events, ready_events_checked, ready_rises, ready_reads_checked, ready_wrong_cycles,
+             ready_power_up, ready_core_reset, ready_fabric_reset, ready_both_resets, ready_config_write,
+             config_in_core_reset, config_at_clear, config_in_zero_cycle, ready_meets_clear,
+             ready_enable_off, ready_enable_on, ready_random_rounds, ready_random_resets);
+  endtask
+
   // With +random_start the flip-flops that have no reset, and the two
   // requests until their first edge, start from random values instead of
   // unknown ones.
@@ -1395,6 +1804,9 @@
     test_event_resets();
     test_transfer_across_reset();
     test_event_stream();
+    if (ready_tests) begin
+      test_ready();
+    end
     test_late_config();
     test_core_release_in_fabric_reset();
     test_core_reset_in_fabric_reset();
@@ -1409,6 +1821,7 @@
       fail("no report launch after a core reset was checked");
     end
     finish_event_latency();
+    finish_ready();
     finish_release();
     $display("reset lengths: core %0d cycles of %0.3f ns, fabric %0d cycles; %0d first launches, least settle margin %0.3f ns",
              core_reset_cycles, core_period, FABRIC_RESET_CYCLES, launches_checked, least_settle_margin);
@@ -1504,6 +1917,157 @@
     end
   end
 
+  // READY model. It follows STATUS as a read would return it and the
+  // transfers on the bus, and predicts IRQ_STATUS[3], IRQ_ENABLE[3] and irq
+  // for every fabric cycle.
+  realtime     fabric_reset_edge = -1.0;
+  bit          model_write_open = 1'b0;
+  bit          model_read_open = 1'b0;
+  logic [11:0] model_addr;
+  logic [1:0]  status_last;
+  logic [1:0]  status_before;
+  bit          model_ready_prior;
+  bit          model_enable_prior;
+  bit          ready_seen_last = 1'b0;
+  logic [2:0]  other_status_last;
+  logic [2:0]  other_enable_last;
+
+  always @(negedge fabric_rst_sync_n) begin
+    fabric_reset_edge = $realtime;
+  end
+
+  always @(posedge fabric_clk) begin
+    realtime     edge_time;
+    bit          in_reset;
+    bit          ended;
+    bit          clear_ready;
+    bit          write_enable;
+    bit          write_config;
+    bit          pending_drops;
+    bit          read_done;
+    logic [11:0] read_addr;
+    logic [31:0] read_data;
+    logic [31:0] wdata;
+    bit          ready_event;
+    bit          expected_irq;
+    bit          expected_bit;
+    logic [31:0] status_word;
+    logic [31:0] enable_word;
+
+    edge_time = $realtime;
+    in_reset = fabric_rst_sync_n !== 1'b1;
+    wdata = ahb_hwdata;
+
+    // transfers whose data phase ends with OKAY at this edge
+    ended = ahb_hready === 1'b1 && ahb_hresp === 1'b0;
+    clear_ready = ended && model_write_open && model_addr == IRQ_STATUS && wdata[READY_BIT] === 1'b1;
+    write_enable = ended && model_write_open && model_addr == IRQ_ENABLE;
+    write_config = ended && model_write_open && model_addr == CONFIG;
+    read_done = ended && model_read_open && (model_addr == IRQ_STATUS || model_addr == IRQ_ENABLE);
+    read_addr = model_addr;
+    read_data = ahb_hrdata;
+    if (ahb_hready === 1'b1) begin
+      model_write_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1;
+      model_read_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
+      model_addr = ahb_haddr;
+    end
+
+    // Coverage only: the block's own pending flag would drop at this edge.
+    // The bus cannot show a clear that a write at the same edge cancels.
+    pending_drops = u_dut.config_ready === 1'b1 && u_dut.config_carrying === 1'b1
+                    && u_dut.config_dirty === 1'b0 && u_dut.core_in_reset === 1'b0;
+
+    // A read returns the register as it stood two edges before its data.
+    if (ready_model_on && read_done) begin
+      expected_bit = read_addr == IRQ_STATUS ? model_ready_prior : model_enable_prior;
+      ready_reads_checked++;
+      if (read_data[31:4] !== '0 || read_data[READY_BIT] !== expected_bit) begin
+        ready_mismatch($sformatf("read of %h returned %h, bit 3 expected %b and bits 31:4 zero",
+                                 read_addr, read_data, expected_bit));
+      end
+    end
+
+    // next state
+    if (fabric_rst_sync_n === 1'b0) begin
+      ready_model_on = 1'b1;
+    end
+    ready_event = 1'b0;
+    expected_irq = 1'b0;
+    if (in_reset) begin
+      model_ready = 1'b0;
+      model_ready_enable = 1'b0;
+      model_ready_prior = 1'b0;
+      model_enable_prior = 1'b0;
+      status_last = 2'b10;
+      status_before = 2'b10;
+    end else begin
+      ready_event = status_before !== 2'b00 && status_last === 2'b00;
+      expected_irq = (|(other_status_last & other_enable_last)) === 1'b1 || (model_ready && model_ready_enable);
+      model_ready_prior = model_ready;
+      model_enable_prior = model_ready_enable;
+      model_ready = (model_ready && !clear_ready) || ready_event;
+      if (write_enable) begin
+        model_ready_enable = wdata[READY_BIT] === 1'b1;
+      end
+      if (ready_model_on) begin
+        if (ready_event && clear_ready) begin
+          ready_meets_clear++;
+        end
+        if (write_config && ready_event) begin
+          config_in_zero_cycle++;
+        end
+        if (write_config && pending_drops) begin
+          config_at_clear++;
+        end
+        if (write_config && (core_rst_n === 1'b0 || status_last[0] === 1'b1)) begin
+          config_in_core_reset++;
+        end
+      end
+    end
+
+    // the design after the edge
+    #0.1;
+    status_word = u_dut.registers[IRQ_STATUS >> 2];
+    enable_word = u_dut.registers[IRQ_ENABLE >> 2];
+    if (ready_model_on && !in_reset && fabric_reset_edge == edge_time) begin
+      // A reset asserted in the same instant as the edge may or may not act
+      // at it, so the model takes the design's values for this cycle.
+      model_ready = status_word[READY_BIT] === 1'b1;
+      model_ready_enable = enable_word[READY_BIT] === 1'b1;
+    end else if (ready_model_on) begin
+      if (irq !== expected_irq) begin
+        ready_mismatch($sformatf("irq %b, expected %b", irq, expected_irq));
+      end
+      if (!in_reset) begin
+        if (status_word[READY_BIT] !== model_ready) begin
+          ready_mismatch($sformatf("IRQ_STATUS READY %b, expected %b, STATUS %b then %b in the cycles before",
+                                   status_word[READY_BIT], model_ready, status_before, status_last));
+        end
+        if (enable_word[READY_BIT] !== model_ready_enable) begin
+          ready_mismatch($sformatf("IRQ_ENABLE bit 3 %b, expected %b", enable_word[READY_BIT], model_ready_enable));
+        end
+        if (status_word[31:4] !== '0 || enable_word[31:4] !== '0) begin
+          ready_mismatch($sformatf("reserved bits set, IRQ_STATUS %h, IRQ_ENABLE %h", status_word, enable_word));
+        end
+        if (ready_event) begin
+          ready_events++;
+          if (status_word[READY_BIT] === 1'b1) begin
+            ready_events_checked++;
+          end
+        end
+        if (status_word[READY_BIT] === 1'b1 && !ready_seen_last) begin
+          ready_rises++;
+        end
+      end
+    end
+    ready_seen_last = status_word[READY_BIT] === 1'b1;
+    other_status_last = status_word[2:0];
+    other_enable_last = enable_word[2:0];
+    if (!in_reset) begin
+      status_before = status_last;
+      status_last = u_dut.registers[STATUS >> 2][1:0];
+    end
+  end
   // cfg_valid after each core release. s_axis_tready follows cfg_valid by
   // one core edge, so the ready time is the rise plus one core period.
   realtime     core_pin_released = 0.0;
