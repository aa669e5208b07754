--- a/tb/jade_tb.sv
+++ b/tb/jade_tb.sv
@@ -412,6 +412,7 @@
     logic        resp;
     logic [31:0] rdata;
     logic [7:0]  waits;
+    int unsigned sampled_at;
   } ahb_response_t;
 
   ahb_request_t  ahb_requests[$];
@@ -424,8 +425,10 @@
   logic        sampled_resp;
   logic [31:0] sampled_rdata;
   event        ahb_address_taken;
+  int unsigned fabric_edges = 0;
 
   always @(posedge fabric_clk) begin : ahb_sample
+    fabric_edges <= fabric_edges + 1;
     sampled_ready <= ahb_hready;
     sampled_resp <= ahb_hresp;
     sampled_rdata <= ahb_hrdata;
@@ -473,7 +476,9 @@
       fabric_step();
       if (sampled_ready === 1'b1) begin
         if (data_open)
-          ahb_responses.push_back({sampled_resp, sampled_rdata, 8'(waits)});
+          // A read returns the register as it stood one edge before its data
+          // phase ends, with or without a wait state.
+          ahb_responses.push_back({sampled_resp, sampled_rdata, 8'(waits), fabric_edges - 1});
         if (address_open && address.sel && address.trans == HTRANS_NONSEQ)
           -> ahb_address_taken;
         data_open = address_open;
@@ -601,8 +606,9 @@
     expect_register(REG_RESULTS_OUT, results_out, '1, {"(results out) ", when});
   endtask
 
-  task automatic expect_events_clear(string when);
-    expect_register(REG_IRQ_STATUS, '0, '1, {"(events) ", when});
+  // The three counter events read 0, and READY reads as given.
+  task automatic expect_events_clear(string when, logic ready = 1'b0);
+    expect_register(REG_IRQ_STATUS, ready ? IRQ_READY : '0, '1, {"(events) ", when});
     if (irq !== 1'b0)
       fail({"irq high ", when});
   endtask
@@ -623,6 +629,25 @@
     end
   endtask
 
+  // irq high edges, numbered as sampled_at numbers them
+  bit          irq_counting = 1'b0;
+  int unsigned irq_first_high = 0;
+  int unsigned irq_high_edges = 0;
+
+  always @(posedge fabric_clk) begin : irq_count
+    if (irq_counting && irq === 1'b1) begin
+      if (irq_high_edges == 0)
+        irq_first_high <= fabric_edges + 1;
+      irq_high_edges <= irq_high_edges + 1;
+    end
+  end
+
+  task automatic start_irq_count();
+    irq_first_high = 0;
+    irq_high_edges = 0;
+    irq_counting = 1'b1;
+  endtask
+
   // waits
   task automatic wait_core_cycles(int cycles);
     repeat (cycles) @(posedge core_clk);
@@ -667,6 +692,7 @@
       "reset_both": return 50.0;
       "handshake_fabric": return 70.0;
       "handshake_core": return 5.0;
+      "ready": return 10.0;
       default: return 1.0;
     endcase
   endfunction
@@ -681,6 +707,7 @@
       "reset_both": test_reset_both();
       "handshake_fabric": test_handshake_fabric();
       "handshake_core": test_handshake_core();
+      "ready": test_ready();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -848,7 +875,7 @@
     expect_register(REG_MATRIX_CYCLES, '0, '1, "after reset");
     expect_register(REG_MAX_TURNAROUND, '0, '1, "after reset");
     expect_counts(0, 0, 0, "after reset");
-    expect_events_clear("after reset");
+    expect_events_clear("after reset", 1'b1);
 
     // a read in the data phase of a write waits one cycle and sees the write
     ahb_claim();
@@ -864,13 +891,15 @@
     ahb_requests.push_back(request(1'b0, REG_CONFIG));
     ahb_requests.push_back(request(1'b1, REG_CONFIG, word_b));
     ahb_requests.push_back(request(1'b0, REG_ID));
+    start_irq_count();
     ahb_run();
     ahb_release();
+    irq_counting = 1'b0;
     expect_response(0, 0, 0);
     expect_response(1, 0, 1, word_b);
     expect_response(2, 0, 0);
     expect_response(3, 0, 0);
-    expect_response(4, 0, 1, 32'h0000_0007);
+    expect_response(4, 0, 1, 32'h0000_000f);
     expect_response(5, 0, 0);
     expect_response(6, 0, 0);
     expect_response(7, 0, 1, 32'hffff_ff01);
@@ -878,6 +907,10 @@
     expect_response(9, 0, 1, 32'h0000_0004);
     expect_response(10, 0, 0);
     expect_response(11, 0, 1, ID_VALUE);
+    if (irq_high_edges == 0)
+      fail("irq stayed low while READY was set and every enable written 1");
+    if (irq !== 1'b0)
+      fail("irq high after the enables were written 0");
     wait_config_taken("after pipelined writes");
 
     // CONFIG_PENDING is seen by the read right after a write
@@ -986,12 +1019,14 @@
     join
   endtask
 
-  // A quiet core reset with the events cleared before it. irq and
-  // IRQ_STATUS stay clear through the reset and after it, and the counters
-  // keep their values. With a configuration given, the reset comes the given
-  // number of core cycles into its write, and STATUS is not read.
+  // A quiet core reset with the events cleared before it. irq stays low
+  // through the reset and after it, IRQ_STATUS shows READY alone once STATUS
+  // is zero again, and the counters keep their values. With a configuration
+  // given, the reset comes the given number of core cycles into its write,
+  // and STATUS is not read during the reset.
   task automatic quiet_core_reset(int frames, string when, int setting = -1, int offset = 0);
-    write_register(REG_IRQ_STATUS, 32'h0000_0007);
+    wait_config_taken({"before a core reset ", when});
+    write_register(REG_IRQ_STATUS, 32'h0000_000f);
     expect_events_clear({"before a core reset ", when});
     fork
       watch_irq_low(60, {"across a core reset ", when});
@@ -1023,13 +1058,15 @@
       end
     join
     wait_events_settled();
-    expect_events_clear({"after a core reset ", when});
+    wait_config_taken({"after a core reset ", when});
+    expect_events_clear({"after a core reset ", when}, 1'b1);
     expect_counts(frames, 0, frames, {"after a core reset ", when});
   endtask
 
   // The same for a fabric reset, after which the counters start from 0.
   task automatic quiet_fabric_reset(string when);
-    write_register(REG_IRQ_STATUS, 32'h0000_0007);
+    wait_config_taken({"before a fabric reset ", when});
+    write_register(REG_IRQ_STATUS, 32'h0000_000f);
     expect_events_clear({"before a fabric reset ", when});
     fork
       pulse_fabric_reset();
@@ -1037,7 +1074,8 @@
     join
     write_register(REG_IRQ_ENABLE, 32'h0000_0007);
     wait_events_settled();
-    expect_events_clear({"after a fabric reset ", when});
+    wait_config_taken({"after a fabric reset ", when});
+    expect_events_clear({"after a fabric reset ", when}, 1'b1);
     expect_counts(0, 0, 0, {"after a fabric reset ", when});
   endtask
 
@@ -1272,6 +1310,272 @@
     expect_register(REG_STATUS, '0, '1, "after a core reset pulse in test mode");
   endtask
 
+  // READY polls
+  localparam int READY_POLL_READS = 64;
+
+  ahb_response_t poll_leading[$];
+  ahb_response_t poll_reads[$];
+
+  // Runs the requests already queued on a claimed bus, followed back to back
+  // by reads of STATUS alone or of STATUS and IRQ_STATUS in turn.
+  task automatic poll_status(bit with_events);
+    int leading;
+
+    leading = ahb_requests.size();
+    for (int i = 0; i < READY_POLL_READS; i++)
+      ahb_requests.push_back(request(1'b0, with_events && i % 2 == 1 ? REG_IRQ_STATUS : REG_STATUS));
+    ahb_run();
+    ahb_release();
+
+    poll_leading.delete();
+    poll_reads.delete();
+    repeat (leading)
+      poll_leading.push_back(ahb_responses.pop_front());
+    while (ahb_responses.size() > 0)
+      poll_reads.push_back(ahb_responses.pop_front());
+    foreach (poll_leading[i])
+      if (poll_leading[i].resp !== 1'b0)
+        fail($sformatf("access %0d before a STATUS poll got an error response", i));
+    if (poll_reads.size() != READY_POLL_READS) begin
+      fail($sformatf("%0d of %0d poll reads answered", poll_reads.size(), READY_POLL_READS));
+      return;
+    end
+    foreach (poll_reads[i]) begin
+      if (poll_reads[i].resp !== 1'b0)
+        fail($sformatf("poll read %0d got an error response", i));
+      if (i > 0 && poll_reads[i].sampled_at != poll_reads[i - 1].sampled_at + 1) begin
+        fail($sformatf("poll reads %0d and %0d are not in consecutive fabric cycles", i - 1, i));
+        break;
+      end
+    end
+  endtask
+
+  // Index of the first read of STATUS that gives zero, or -1. STATUS must
+  // not leave zero again within one poll.
+  task automatic find_status_zero(int step, string when, output int first);
+    first = -1;
+    for (int i = 0; i < poll_reads.size(); i += step) begin
+      if (poll_reads[i].rdata === '0 && first < 0)
+        first = i;
+      if (poll_reads[i].rdata !== '0 && first >= 0) begin
+        fail($sformatf("STATUS reads %h after reading zero %s", poll_reads[i].rdata, when));
+        break;
+      end
+    end
+    if (first == 0)
+      fail({"STATUS reads zero from the first poll read ", when, ", so READY's timing is not seen"});
+    if (first < 0)
+      fail($sformatf("STATUS still reads non-zero %0d fabric cycles into the poll %s", poll_reads.size(), when));
+  endtask
+
+  // STATUS and IRQ_STATUS read in turn. Each IRQ_STATUS read comes one
+  // fabric cycle after a STATUS read, so READY must read 0 after STATUS reads
+  // non-zero and 1 after STATUS reads zero.
+  task automatic check_ready_reads(string when);
+    bit early;
+    bit late;
+    bit reserved;
+    int first;
+
+    early = 1'b0;
+    late = 1'b0;
+    reserved = 1'b0;
+    find_status_zero(2, when, first);
+    for (int i = 0; i + 1 < poll_reads.size(); i += 2) begin
+      logic [31:0] status;
+      logic [31:0] events;
+
+      status = poll_reads[i].rdata;
+      events = poll_reads[i + 1].rdata;
+      if (events[31:4] !== '0 && !reserved) begin
+        reserved = 1'b1;
+        fail($sformatf("IRQ_STATUS reads %h %s, bits 31:4 set", events, when));
+      end
+      if (status !== '0 && events[3] !== 1'b0 && !early) begin
+        early = 1'b1;
+        fail($sformatf("READY reads %b one fabric cycle after STATUS reads %h %s", events[3], status, when));
+      end
+      if (status === '0 && events[3] !== 1'b1 && !late) begin
+        late = 1'b1;
+        fail($sformatf("READY reads %b one fabric cycle after STATUS reads zero %s", events[3], when));
+      end
+    end
+  endtask
+
+  // STATUS read alone with READY enabled. READY is set in the cycle after
+  // STATUS first reads zero and irq follows one cycle later, so irq is first
+  // high exactly two fabric edges after that read. Returns the edge of that
+  // read, or 0.
+  task automatic check_ready_irq(string when, output int unsigned zero_at);
+    int first;
+
+    irq_counting = 1'b0;
+    zero_at = 0;
+    find_status_zero(1, when, first);
+    if (first < 0)
+      return;
+    zero_at = poll_reads[first].sampled_at;
+    if (irq_high_edges == 0)
+      fail({"irq never rose with READY enabled ", when});
+    else if (irq_first_high != zero_at + 2)
+      fail($sformatf("irq rose %0d fabric cycles after STATUS first reads zero %s, expected 2 (READY one cycle after STATUS, irq one after READY)",
+                     int'(irq_first_high) - int'(zero_at), when));
+    expect_register(REG_IRQ_STATUS, IRQ_READY, '1, {"(READY) ", when});
+  endtask
+
+  task automatic clear_ready(string when);
+    write_register(REG_IRQ_STATUS, IRQ_READY);
+    expect_register(REG_IRQ_STATUS, '0, '1, {"(READY cleared) ", when});
+  endtask
+
+  // The READY interrupt of revision 1.1 after power-up, a CONFIG write, a
+  // core reset alone and a fabric reset alone. Each but power-up is polled
+  // once with the enable off and once with it on.
+  task automatic test_ready();
+    int unsigned zero_at;
+    int          settle;
+
+    // power-up, with the enable at its reset value
+    ahb_claim();
+    start_irq_count();
+    poll_status(1'b1);
+    irq_counting = 1'b0;
+    check_ready_reads("after power-up");
+    if (irq_high_edges != 0)
+      fail("irq rose after power-up with READY not enabled");
+    expect_register(REG_VERSION, VERSION_VALUE, '1, "in revision 1.1");
+
+    // irq follows the enable one cycle after the write
+    write_register(REG_IRQ_ENABLE, IRQ_READY);
+    if (irq !== 1'b0)
+      fail("irq high at the end of the write that enables READY");
+    fabric_step();
+    if (irq !== 1'b1)
+      fail("irq low one fabric cycle after READY was enabled while set");
+    write_register(REG_IRQ_STATUS, IRQ_READY);
+    fabric_step();
+    if (irq !== 1'b0)
+      fail("irq high one fabric cycle after READY was cleared");
+    expect_register(REG_IRQ_STATUS, '0, '1, "(READY cleared) after power-up");
+
+    // CONFIG write, irq on, and STATUS clear within its bound
+    ahb_claim();
+    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[1])));
+    start_irq_count();
+    poll_status(1'b0);
+    check_ready_irq("after a CONFIG write", zero_at);
+    settle = int'(zero_at) - int'(poll_leading[0].sampled_at) - 1;
+    if (zero_at != 0 && settle > CONFIG_FABRIC_CYCLES)
+      fail($sformatf("STATUS reads zero %0d fabric cycles after the CONFIG write, bound %0d", settle, CONFIG_FABRIC_CYCLES));
+    clear_ready("after a CONFIG write");
+
+    // CONFIG write, irq off
+    write_register(REG_IRQ_ENABLE, '0);
+    ahb_claim();
+    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[0])));
+    start_irq_count();
+    poll_status(1'b1);
+    irq_counting = 1'b0;
+    check_ready_reads("after a CONFIG write");
+    if (irq_high_edges != 0)
+      fail("irq rose after a CONFIG write with READY not enabled");
+    clear_ready("after a CONFIG write");
+
+    // Core reset alone, irq off. The poll starts once STATUS.CORE_RESET is
+    // up, 3 fabric cycles into the reset.
+    start_irq_count();
+    fork
+      pulse_core_reset();
+      begin
+        wait (core_rst_n == 1'b0);
+        wait_fabric_cycles(3);
+        ahb_claim();
+        poll_status(1'b1);
+      end
+    join
+    irq_counting = 1'b0;
+    check_ready_reads("after a core reset");
+    if (irq_high_edges != 0)
+      fail("irq rose after a core reset with READY not enabled");
+    clear_ready("after a core reset");
+
+    // core reset alone, irq on
+    write_register(REG_IRQ_ENABLE, IRQ_READY);
+    start_irq_count();
+    fork
+      pulse_core_reset();
+      begin
+        wait (core_rst_n == 1'b0);
+        wait_fabric_cycles(3);
+        ahb_claim();
+        poll_status(1'b0);
+      end
+    join
+    check_ready_irq("after a core reset", zero_at);
+    clear_ready("after a core reset");
+
+    // fabric reset alone, which also clears the enable
+    pulse_fabric_reset();
+    ahb_claim();
+    start_irq_count();
+    poll_status(1'b1);
+    irq_counting = 1'b0;
+    check_ready_reads("after a fabric reset");
+    if (irq_high_edges != 0)
+      fail("irq rose after a fabric reset with READY not enabled");
+
+    // fabric reset alone, READY enabled by the first write after it
+    pulse_fabric_reset();
+    ahb_claim();
+    ahb_requests.push_back(request(1'b1, REG_IRQ_ENABLE, IRQ_READY));
+    start_irq_count();
+    poll_status(1'b0);
+    check_ready_irq("after a fabric reset", zero_at);
+    clear_ready("after a fabric reset");
+
+    // A write of 1 to READY in every fabric cycle while a CONFIG write
+    // settles. The event meets one of them and wins, so READY is set for one
+    // cycle and irq is high for exactly one.
+    ahb_claim();
+    ahb_requests.push_back(request(1'b1, REG_CONFIG, config_word(configs[1])));
+    repeat (READY_POLL_READS)
+      ahb_requests.push_back(request(1'b1, REG_IRQ_STATUS, IRQ_READY));
+    ahb_requests.push_back(request(1'b0, REG_STATUS));
+    start_irq_count();
+    ahb_run();
+    ahb_release();
+    irq_counting = 1'b0;
+    for (int i = 0; i <= READY_POLL_READS; i++)
+      expect_response(i, 0, 0);
+    expect_response(READY_POLL_READS + 1, 0, 1, 0);
+    if (irq_high_edges == 0)
+      fail("irq never rose while READY was cleared in every cycle, so a clear won over the READY event");
+    else if (irq_high_edges != 1)
+      fail($sformatf("irq high for %0d fabric cycles while READY was cleared in every cycle, expected 1", irq_high_edges));
+    expect_register(REG_IRQ_STATUS, '0, '1, "(READY) after the clears");
+
+    // reserved bits, and bit 3 written on its own
+    write_register(REG_IRQ_ENABLE, 32'hffff_ffff);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_000f, '1, "after a write of all ones");
+    write_register(REG_IRQ_ENABLE, 32'hffff_fff7);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_0007, '1, "after a write of all ones but bit 3");
+    write_register(REG_IRQ_ENABLE, IRQ_READY);
+    expect_register(REG_IRQ_ENABLE, IRQ_READY, '1, "after a write of bit 3 alone");
+    configure(configs[0]);
+    wait_config_taken("before the reserved bits");
+    expect_register(REG_IRQ_STATUS, IRQ_READY, '1, "(READY) before the reserved bits");
+    write_register(REG_IRQ_STATUS, 32'hffff_fff7);
+    expect_register(REG_IRQ_STATUS, IRQ_READY, '1, "after a write of all ones but bit 3");
+    if (irq !== 1'b1)
+      fail("irq low with READY set and enabled");
+    write_register(REG_IRQ_STATUS, 32'hffff_ffff);
+    expect_register(REG_IRQ_STATUS, '0, '1, "after a write of all ones");
+    fabric_step();
+    if (irq !== 1'b0)
+      fail("irq high after READY was cleared");
+    write_register(REG_IRQ_ENABLE, '0);
+  endtask
+
   // clocks
   initial begin : core_clock
     real period_ns;
--- a/tb/jade_tb_pkg.sv
+++ b/tb/jade_tb_pkg.sv
@@ -46,12 +46,13 @@
   localparam logic [11:0] REG_MAX_TURNAROUND = 12'h034;
 
   localparam logic [31:0] ID_VALUE = 32'h4a41_4445;
-  localparam logic [31:0] VERSION_VALUE = 32'h0100_0002;
+  localparam logic [31:0] VERSION_VALUE = 32'h0101_0002;
   localparam logic [31:0] CONFIG_RESET = 32'h0100_2004;
 
   localparam logic [2:0] EVENT_FRAME_IN = 3'b100;
   localparam logic [2:0] EVENT_FRAME_BAD = 3'b010;
   localparam logic [2:0] EVENT_RESULT_OUT = 3'b001;
+  localparam logic [31:0] IRQ_READY = 32'h0000_0008;
   localparam logic [1:0] STATUS_CONFIG_PENDING = 2'b10;
   localparam logic [1:0] STATUS_CORE_RESET = 2'b01;
 
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -7,7 +7,7 @@
 root=$(cd "$(dirname "$0")/../.." && pwd)
 cd "$root"
 
-runs_all=(workload stream ahb reset_core reset_fabric reset_both handshake_fabric handshake_core)
+runs_all=(workload stream ahb reset_core reset_fabric reset_both handshake_fabric handshake_core ready)
 period_ns=0.952
 build=${BENCH_BUILD:-build/tb}
 simulator=verilator
