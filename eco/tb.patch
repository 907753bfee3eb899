Release 1.1 testbench: the REJECTS counter at offset 0x028 and the ID revision 02
in the top-level bench, its rejects run, the register slave's unit test brought up
to both, and a unit test of the register file.

--- a/tb/ashtarak_gme_tb.sv
+++ b/tb/ashtarak_gme_tb.sv
@@ -16,9 +16,10 @@
   localparam logic [11:0] REG_STALLS = 12'h01C;
   localparam logic [11:0] REG_FILL_WAITS = 12'h020;
   localparam logic [11:0] REG_CONFIG = 12'h024;
+  localparam logic [11:0] REG_REJECTS = 12'h028;
 
   // reset values
-  localparam logic [31:0] ID_VALUE = 32'h474D_4501;
+  localparam logic [31:0] ID_VALUE = 32'h474D_4502;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
   localparam logic [31:0] PICTURE_RESET = 32'h021C_03C0;
   localparam logic [31:0] STEP_RESET = 32'h0000_0100;
@@ -488,6 +489,8 @@
     core_rst_n = 1'b1;
     axi_rst_n = 1'b1;
     repeat (4) @(posedge core_clk);
+    check_register(REG_ID, ID_VALUE, "ID after power-on");
+    check_register(REG_REJECTS, 0, "REJECTS after power-on");
   endtask
 
   task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
@@ -512,6 +515,18 @@
     $finish;
   endtask
 
+  // Compare REJECTS with the rejected results that the monitor saw taken. Call it only while no result moves.
+  task automatic check_rejects(string what);
+    check_register(REG_REJECTS, 32'(sink.rejected_taken), {what, ": REJECTS"});
+  endtask
+
+  function automatic int case_rejects();
+    int total;
+    total = 0;
+    foreach (case_results[i]) if (case_results[i][REJECTED_BIT]) total++;
+    return total;
+  endfunction
+
   // Run one case at full rate and check how its counters moved
   task automatic run_case(string what, longint budget);
     logic [31:0] candidates_before, passes_before, waits_before, stalls_before, value;
@@ -527,6 +542,7 @@
     wait_results(what, budget);
     check_register(REG_CANDIDATES, candidates_before + case_candidates.size(), {what, ": CANDIDATES"});
     check_register(REG_PASSES, passes_before + passes, {what, ": PASSES"});
+    check_rejects(what);
     read_register(REG_FILL_WAITS, value);
     waits_before = value - waits_before;
     if (waits_before < 64 * passes || waits_before > cycle - start)
@@ -669,6 +685,7 @@
     sink.taken.delete();
     read_register(REG_STALLS, stalls_before);
     read_register(REG_FILL_WAITS, waits_before);
+    check_rejects("stall unstalled");
 
     // run with stalls
     $display("[cycle %0d] stall: run with random stalls at the fill, candidate and result ports", cycle);
@@ -691,6 +708,7 @@
     join
     read_register(REG_STALLS, stalls_after);
     read_register(REG_FILL_WAITS, waits_after);
+    check_rejects("stall stalled");
 
     // compare both runs
     if (sink.taken.size() != unstalled.size()) begin
@@ -710,6 +728,8 @@
     $display("COVER res_valid waiting for res_ready: %0d cycles, longest %0d", sink.wait_cycles, sink.longest_wait);
     $display("COVER long res_ready-low periods after a result: %0d, holds before a rejected result: %0d", sink.long_lows,
              sink.rejected_holds);
+    $display("COVER rejected results taken: %0d, cycles a rejected result waited for res_ready: %0d", sink.rejected_taken,
+             sink.rejected_wait_cycles);
     $display("COVER back-to-back candidates taken: %0d, back-to-back results taken: %0d", source.back_to_back, sink.back_to_back);
     $display("COVER cand_valid waiting for cand_ready: %0d cycles", source.wait_cycles);
     $display("COVER STALLS unstalled run %0d, stalled run %0d; FILL_WAITS unstalled run %0d, stalled run %0d", stalls_before,
@@ -739,10 +759,11 @@
     check_register(REG_STALLS, 0, "STALLS reset");
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS reset");
     check_register(REG_CONFIG, gme_pkg::FILTER_PAIRS, "CONFIG");
+    check_register(REG_REJECTS, 0, "REJECTS reset");
 
     // check unmapped addresses
     $display("[cycle %0d] registers: unmapped addresses", cycle);
-    unmapped = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       check_register(unmapped[i], 0, "unmapped address");
       write_register(unmapped[i], 32'hFFFF_FFFF);
@@ -806,6 +827,8 @@
     check_register(REG_STALLS, 0, "STALLS after a write");
     write_register(REG_FILL_WAITS, 32'h55);
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a write");
+    write_register(REG_REJECTS, 32'h55);
+    check_register(REG_REJECTS, 0, "REJECTS after a write");
     write_register(REG_STATUS, 32'hFFFF_FFFB);
     check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after writing zero to bit 2");
     write_register(REG_STATUS, 32'h0000_0004, 4'b1110);
@@ -873,6 +896,7 @@
     $display("[cycle %0d] registers: counters", cycle);
     check_register(REG_CANDIDATES, case_candidates.size(), "CANDIDATES after one case");
     check_register(REG_PASSES, case_passes(), "PASSES after one case");
+    check_rejects("after one case");
     read_register(REG_FILL_WAITS, value);
     if (value < 64 * case_passes() || value > cycle - start)
       fail($sformatf("FILL_WAITS %0d outside %0d..%0d", value, 64 * case_passes(), cycle - start));
@@ -913,6 +937,7 @@
     check_register(REG_STATUS, 0, "STATUS idle again");
     check_register(REG_CANDIDATES, 2 * case_candidates.size(), "CANDIDATES after two cases");
     check_register(REG_PASSES, 2 * case_passes(), "PASSES after two cases");
+    check_rejects("after two cases");
 
     // Settings are captured with the candidate, so writes during its passes change nothing
     $display("[cycle %0d] registers: writes during a pass", cycle);
@@ -1143,6 +1168,7 @@
       wait_results("case after a core reset", 60000);
       check_register(REG_CANDIDATES, case_candidates.size(), "CANDIDATES counted again from the reset");
       check_register(REG_PASSES, case_passes(), "PASSES counted again from the reset");
+      check_rejects("counted again from the reset");
       check_settings_kept();
     end
 
@@ -1154,6 +1180,7 @@
       repeat (k - 1) @(negedge core_clk);
       core_reset_and_requeue($sformatf("%0d cycles after the candidates were queued", k), 1);
       wait_results("case after a core reset near a candidate handshake", 60000);
+      check_rejects("after a core reset near a candidate handshake");
     end
 
     // sweep the reset over a result handshake
@@ -1198,6 +1225,7 @@
     check_register(REG_STATUS, 32'h2, "STATUS during a core reset", 32'hB);
     check_register(REG_CANDIDATES, 0, "CANDIDATES during a core reset");
     check_register(REG_PASSES, 0, "PASSES during a core reset");
+    check_register(REG_REJECTS, 0, "REJECTS during a core reset");
     while (cycle - offset < 60) @(posedge core_clk);
     @(negedge core_clk);
     core_rst_n = 1'b1;
@@ -1205,6 +1233,7 @@
     check_register(REG_STATUS, 0, "STATUS after a core reset", 32'hB);
     check_register(REG_STALLS, 0, "STALLS after a core reset");
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a core reset");
+    check_register(REG_REJECTS, 0, "REJECTS after a core reset");
 
     // finish with a clean case
     run_case("case after the core resets", 60000);
@@ -1365,6 +1394,8 @@
       check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after both resets and the probe");
       check_register(REG_CANDIDATES, 1, "CANDIDATES after both resets and the probe");
       check_register(REG_PASSES, 0, "PASSES after both resets and the probe");
+      check_rejects("after both resets and the probe");
+      if (sink.rejected_taken != 1) fail($sformatf("%0d rejected results taken after both resets, expected the probe's one", sink.rejected_taken));
       write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
     end
 
@@ -1372,9 +1403,114 @@
     run_case("case after both resets", 60000);
   endtask
 
+  // Rejected results and the REJECTS counter
+  localparam int REJECT_WAIT = 6;
+
+  int rejects_in_axi_reset = 0;
+
+  always @(posedge core_clk)
+    if (!axi_rst_n && res_valid && res_ready && res_data[REJECTED_BIT]) rejects_in_axi_reset++;
+
+  // Queue the case with a rejected probe behind each valid candidate but the last, and return the probes queued
+  function automatic int queue_mixed_case();
+    int probes;
+    probes = 0;
+    foreach (case_candidates[i]) begin
+      queue_candidate(i);
+      if (!case_candidates[i].last && !case_results[case_first_result[i]][REJECTED_BIT]) begin
+        queue_probe(probes, 3'(probes % 7));
+        probes++;
+      end
+    end
+    return probes;
+  endfunction
+
+  task automatic test_rejects();
+    int probes, taken_before;
+    load_case("reject");
+    cycle_limit = 200000;
+    power_on();
+    program_case();
+
+    // hold each rejected result at the port before taking it
+    $display("[cycle %0d] rejects: each rejected result waits %0d cycles at the port", cycle, REJECT_WAIT);
+    sink.rejected_wait = REJECT_WAIT;
+    run_case("rejects: held results", 60000);
+    if (sink.rejected_taken != case_rejects())
+      fail($sformatf("the monitor saw %0d rejected results taken, the case holds %0d", sink.rejected_taken, case_rejects()));
+
+    // read the count while rejected results wait at the port
+    $display("[cycle %0d] rejects: REJECTS read while two rejected results wait", cycle);
+    sink.hold_low = 1;
+    queue_probe(0, 3'd2);
+    queue_probe(1, 3'd3);
+    wait (res_valid === 1'b1);
+    check_rejects("first rejected result waiting");
+    wait_cycles(20);
+    check_rejects("rejected results waiting 20 cycles later");
+    sink.hold_low = 0;
+    wait_results("rejects: results released", 2000);
+    check_rejects("after the waiting results were taken");
+
+    // reset the core in mid-traffic while a rejected result waits
+    $display("[cycle %0d] rejects: core reset with a rejected result waiting under random back-pressure", cycle);
+    sink.rejected_wait = 0;
+    sink.ready_percent = 60;
+    taken_before = sink.rejected_taken;
+    probes = queue_mixed_case();
+    wait (sink.rejected_taken >= taken_before + 3);
+    while (!(res_valid === 1'b1 && res_ready === 1'b0 && res_data[REJECTED_BIT] === 1'b1)) @(posedge core_clk);
+    taken_before = sink.rejected_taken;
+    core_reset_and_requeue($sformatf("%0d rejected results taken and one waiting", taken_before), 0);
+    wait_cycles(12);
+    check_register(REG_REJECTS, 0, "REJECTS after a core reset in mid-traffic");
+    check_register(REG_CANDIDATES, 0, "CANDIDATES after a core reset in mid-traffic");
+
+    // count again from zero
+    probes = queue_mixed_case();
+    wait_results("rejects: mixed case after the core reset", 80000);
+    if (sink.rejected_taken != case_rejects() + probes)
+      fail($sformatf("the monitor saw %0d rejected results taken, expected %0d", sink.rejected_taken, case_rejects() + probes));
+    check_rejects("counted again after the core reset");
+
+    // reset the AXI side alone while idle
+    $display("[cycle %0d] rejects: AXI resets with %0d rejected results counted", cycle, sink.rejected_taken);
+    pulse_axi_reset();
+    check_rejects("after an AXI reset");
+    write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
+
+    // Let rejected results queue up, then take them back to back from the second half of an AXI reset, when
+    // the synchronized reset acts
+    taken_before = sink.rejected_taken;
+    rejects_in_axi_reset = 0;
+    sink.rejected_wait = 0;
+    sink.ready_percent = 100;
+    sink.hold_low = 1;
+    for (int v = 0; v < 12; v++) queue_probe(v, 3'(v % 7));
+    wait_cycles(300);
+    fork
+      pulse_axi_reset();
+      begin
+        @(negedge axi_rst_n);
+        repeat (AXI_RESET_CYCLES) @(negedge core_clk);
+        sink.hold_low = 0;
+      end
+    join
+    wait_results("rejects: probes through an AXI reset", 4000);
+    if (sink.rejected_taken != taken_before + 12)
+      fail($sformatf("the monitor saw %0d rejected results taken, expected %0d", sink.rejected_taken, taken_before + 12));
+    check_rejects("after an AXI reset while rejected results were taken");
+    check_register(REG_ID, ID_VALUE, "ID after the AXI resets");
+    $display("COVER rejected results taken while axi_rst_n was low: %0d", rejects_in_axi_reset);
+    if (rejects_in_axi_reset == 0) fail("no rejected result was taken while axi_rst_n was low");
+
+    $display("COVER rejected results taken since the core reset: %0d, cycles in which a rejected result waited: %0d",
+             sink.rejected_taken, sink.rejected_wait_cycles);
+  endtask
+
   // select the run
-  localparam string TESTS [10] = '{"workload", "refine", "reject", "edges", "short", "stall", "registers", "reset_core",
-                                   "reset_axi", "reset_both"};
+  localparam string TESTS [11] = '{"workload", "refine", "reject", "edges", "short", "stall", "registers", "reset_core",
+                                   "reset_axi", "reset_both", "rejects"};
 
   initial begin
     bit known;
@@ -1450,5 +1586,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    #0.1;
+    if (test_name == "rejects") begin
+      test_rejects();
+      finish_bench();
+    end
+  end
 
 endmodule
--- a/tb/gme_result_monitor.sv
+++ b/tb/gme_result_monitor.sv
@@ -14,6 +14,7 @@
   int ready_percent = 100;
   int long_low_percent = 0;
   int rejected_hold = 0;
+  int rejected_wait = 0;
   int long_low_shortest = 200;
   int long_low_longest = 2000;
   bit hold_low = 0;
@@ -41,6 +42,8 @@
   int longest_wait = 0;
   int long_lows = 0;
   int rejected_holds = 0;
+  int rejected_taken = 0;
+  int rejected_wait_cycles = 0;
   int long_low_left = 0;
   longint first_take = -1;
   longint last_take = -1;
@@ -63,8 +66,12 @@
     return expected.size();
   endfunction
 
-  // forget expected results at a core reset, which drops them in the design
-  always @(negedge core_rst_n) expected.delete();
+  // Forget expected results at a core reset, which drops them in the design, and restart the count of
+  // rejected results, which the design's REJECTS counter restarts too
+  always @(negedge core_rst_n) begin
+    expected.delete();
+    rejected_taken = 0;
+  end
 
   // take the first result in the first cycle after release
   always @(posedge core_rst_n) res_ready <= !hold_low && ready_percent >= 100;
@@ -86,6 +93,7 @@
         if (first_take < 0) first_take = cycle;
         last_take = cycle;
         results_taken++;
+        if (res_data[REJECTED_BIT]) rejected_taken++;
         if (record) taken.push_back(res_data);
         if (expected.size() == 0) begin
           fail({"result with none expected: ", describe_result(res_data)});
@@ -109,6 +117,7 @@
         if (sweep_span > 0) sweep_delay = (sweep_delay + 1) % sweep_span;
       end
 
+      if (res_valid && !res_ready && res_data[REJECTED_BIT]) rejected_wait_cycles++;
       if (res_valid && !res_ready) begin
         wait_cycles++;
         wait_run++;
@@ -133,6 +142,9 @@
       end else if (long_low_left > 0) begin
         long_low_left--;
         res_ready <= 1'b0;
+      end else if (rejected_wait > 0) begin
+        // Leave every result waiting at least one cycle, and a rejected one rejected_wait cycles
+        res_ready <= res_valid && !res_ready && (!res_data[REJECTED_BIT] || wait_run >= rejected_wait);
       end else if (sweep_span > 0) begin
         res_ready <= wait_run >= sweep_delay;
       end else begin
--- a/tb/unit/axi_tb.sv
+++ b/tb/unit/axi_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] STALLS = 12'h01C;
   localparam logic [11:0] FILL_WAITS = 12'h020;
   localparam logic [11:0] CONFIG = 12'h024;
+  localparam logic [11:0] REJECTS = 12'h028;
 
   // write orders
   localparam int TOGETHER = 0;
@@ -65,6 +66,7 @@
   logic        pass_done = 1'b0;
   logic        stall = 1'b0;
   logic        fill_wait = 1'b0;
+  logic        result_rejected = 1'b0;
 
   int errors = 0;
   int seed = 1;
@@ -123,7 +125,8 @@
     .cand_accepted  (cand_accepted),
     .pass_done      (pass_done),
     .stall          (stall),
-    .fill_wait      (fill_wait)
+    .fill_wait      (fill_wait),
+    .result_rejected (result_rejected)
   );
 
   // clocks with aligned rising edges
@@ -311,12 +314,13 @@
 
   task automatic check_reset_values(string when);
     $display("axi_tb: reset values %s", when);
-    read_expect(ID, 32'h474D4501, "ID");
+    read_expect(ID, 32'h474D4502, "ID");
     read_expect(CTRL, 32'h0000_0003, "CTRL reset");
     read_expect(PICTURE, 32'h021C_03C0, "PICTURE reset");
     read_expect(STEP, 32'h0000_0100, "STEP reset");
     read_expect(CONFIG, 32'(FILTER_PAIRS), "CONFIG");
-    read_expect(12'h028, 32'h0, "unmapped 0x028");
+    read_expect(REJECTS, 32'h0, "REJECTS reset");
+    read_expect(12'h02C, 32'h0, "unmapped 0x02C");
     read_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
   endtask
 
@@ -383,7 +387,7 @@
     // ignore read-only writes
     $display("axi_tb: read-only registers");
     write(ID, 32'h0, 4'hF, TOGETHER);
-    read_expect(ID, 32'h474D4501, "ID after write");
+    read_expect(ID, 32'h474D4502, "ID after write");
     write(CONFIG, 32'hFFFF_FFFF, 4'hF, TOGETHER);
     read_expect(CONFIG, 32'(FILTER_PAIRS), "CONFIG after write");
     write(12'h040, 32'hFFFF_FFFF, 4'hF, TOGETHER);
@@ -413,6 +417,14 @@
     read_expect(PASSES, 32'd5, "PASSES");
     read_expect(STALLS, 32'd7, "STALLS");
     read_expect(FILL_WAITS, 32'd11, "FILL_WAITS");
+    @(negedge core_clk);
+    result_rejected <= 1'b1;
+    repeat (13) begin
+      @(negedge core_clk);
+    end
+    result_rejected <= 1'b0;
+    read_expect(REJECTS, 32'd13, "REJECTS");
+    read_expect(FILL_WAITS, 32'd11, "FILL_WAITS after rejected results");
 
     // carry into the upper half
     pulse_events(0, 0, 0, 65530);
@@ -476,7 +488,7 @@
     axi_arvalid <= 1'b0;
     axi_rready <= 1'b1;
     @(posedge axi_clk);
-    expect_value("second of two reads", axi_rdata, 32'h474D4501);
+    expect_value("second of two reads", axi_rdata, 32'h474D4502);
     @(negedge axi_clk);
     axi_rready <= 1'b0;
 
@@ -505,6 +517,7 @@
     core_rst <= 1'b0;
     read_expect(CANDIDATES, 32'h0, "CANDIDATES after core reset");
     read_expect(STALLS, 32'h0, "STALLS after core reset");
+    read_expect(REJECTS, 32'h0, "REJECTS after core reset");
     read_expect(STEP, 32'h0000_9ABC, "STEP kept through core reset");
 
     // reset AXI after address only
--- /dev/null
+++ b/tb/unit/regs_tb.sv
@@ -0,0 +1,220 @@
+// Register file unit test
+
+`timescale 1ns / 1ps
+
+module regs_tb;
+
+  import gme_pkg::*;
+
+  // word offsets
+  localparam logic [9:0] ID = 10'h000;
+  localparam logic [9:0] STATUS = 10'h004;
+  localparam logic [9:0] CANDIDATES = 10'h005;
+  localparam logic [9:0] REJECTS = 10'h00A;
+  localparam logic [9:0] AFTER_REJECTS = 10'h00B;
+  localparam logic [9:0] LAST_WORD = 10'h3FF;
+
+  localparam logic [31:0] ID_EXPECTED = 32'h474D_4502;
+
+  // event lines in counter order, REJECTS last
+  localparam int EVENTS = 5;
+  localparam int REJECTED = 4;
+  localparam string EVENT_NAMES [EVENTS] = '{"CANDIDATES", "PASSES", "STALLS", "FILL_WAITS", "REJECTS"};
+
+  logic core_clk = 1'b0;
+  logic axi_clk = 1'b0;
+  logic core_rst = 1'b1;
+  logic axi_rst = 1'b1;
+
+  logic        reg_write = 1'b0;
+  logic [9:0]  reg_write_word = '0;
+  logic [31:0] reg_write_data = '0;
+  logic [3:0]  reg_write_strb = '0;
+  logic [9:0]  reg_read_word = '0;
+  logic [31:0] reg_read_data;
+
+  logic        cfg_enable;
+  logic        cfg_refine;
+  logic [10:0] cfg_width;
+  logic [10:0] cfg_height;
+  logic [15:0] cfg_step;
+
+  logic [EVENTS-1:0] events = '0;
+
+  int errors = 0;
+  int checks = 0;
+
+  gme_regs dut (
+    .axi_clk         (axi_clk),
+    .axi_rst         (axi_rst),
+    .core_clk        (core_clk),
+    .core_rst        (core_rst),
+    .test_enable     (1'b0),
+    .reg_write       (reg_write),
+    .reg_write_word  (reg_write_word),
+    .reg_write_data  (reg_write_data),
+    .reg_write_strb  (reg_write_strb),
+    .reg_read_word   (reg_read_word),
+    .reg_read_data   (reg_read_data),
+    .cfg_enable      (cfg_enable),
+    .cfg_refine      (cfg_refine),
+    .cfg_width       (cfg_width),
+    .cfg_height      (cfg_height),
+    .cfg_step        (cfg_step),
+    .core_busy       (1'b0),
+    .result_pending  (1'b0),
+    .cand_accepted   (events[0]),
+    .pass_done       (events[1]),
+    .stall           (events[2]),
+    .fill_wait       (events[3]),
+    .result_rejected (events[REJECTED])
+  );
+
+  // Toggle axi_clk at every core_clk rising edge so that the rising edges line up, as at the block's pins
+  always begin
+    #0.5;
+    core_clk = 1'b1;
+    axi_clk = !axi_clk;
+    #0.5;
+    core_clk = 1'b0;
+  end
+
+  // read through the mux
+  task automatic read(input logic [9:0] word, output logic [31:0] data);
+    reg_read_word = word;
+    #0.01;
+    data = reg_read_data;
+  endtask
+
+  task automatic expect_word(input logic [9:0] word, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read(word, data);
+    checks++;
+    if (data !== expected) begin
+      errors++;
+      $display("FAIL: %s: word %h reads %h, expected %h", what, word, data, expected);
+    end else begin
+      $display("PASS: %s: word %h reads %h", what, word, data);
+    end
+  endtask
+
+  // Raise one event line at a falling edge for count rising edges
+  task automatic pulse(input int line, input int count);
+    @(negedge core_clk);
+    events[line] = 1'b1;
+    repeat (count) @(negedge core_clk);
+    events[line] = 1'b0;
+  endtask
+
+  // Set the REJECTS counter between edges. The counter's clock is gated off while no event is raised, so the
+  // forced value stays after the release.
+  task automatic preset_rejects(input logic [31:0] value);
+    @(negedge core_clk);
+    force dut.g_counter[REJECTED].low = value[15:0];
+    force dut.g_counter[REJECTED].high = value[31:16];
+    #0.1;
+    release dut.g_counter[REJECTED].low;
+    release dut.g_counter[REJECTED].high;
+    expect_word(REJECTS, value, "REJECTS after the preset");
+  endtask
+
+  task automatic write_word(input logic [9:0] word, input logic [31:0] data);
+    @(negedge axi_clk);
+    reg_write = 1'b1;
+    reg_write_word = word;
+    reg_write_data = data;
+    reg_write_strb = 4'hF;
+    @(negedge axi_clk);
+    reg_write = 1'b0;
+  endtask
+
+  initial begin
+    logic [31:0] value;
+
+    // reset both domains
+    $display("regs_tb: reset");
+    repeat (6) @(negedge core_clk);
+    core_rst = 1'b0;
+    axi_rst = 1'b0;
+    repeat (2) @(negedge core_clk);
+    expect_word(ID, ID_EXPECTED, "ID");
+    expect_word(REJECTS, 32'd0, "REJECTS after reset");
+    expect_word(AFTER_REJECTS, 32'd0, "unmapped word after REJECTS");
+    expect_word(LAST_WORD, 32'd0, "last word");
+
+    // count each event line alone
+    $display("regs_tb: one event line at a time");
+    pulse(REJECTED, 5);
+    for (int k = 0; k < REJECTED; k++) expect_word(CANDIDATES + 10'(k), 32'd0, {EVENT_NAMES[k], " with only result_rejected raised"});
+    expect_word(REJECTS, 32'd5, "REJECTS after 5 rejected results");
+    for (int k = 0; k < REJECTED; k++) pulse(k, k + 1);
+    for (int k = 0; k < REJECTED; k++) expect_word(CANDIDATES + 10'(k), 32'(k + 1), {EVENT_NAMES[k], " after its own events"});
+    expect_word(REJECTS, 32'd5, "REJECTS after the other counters' events");
+
+    // carry from the lower half
+    $display("regs_tb: carry into the upper half");
+    preset_rejects(32'h0000_FFFE);
+    pulse(REJECTED, 1);
+    expect_word(REJECTS, 32'h0000_FFFF, "REJECTS below the carry");
+    pulse(REJECTED, 2);
+    expect_word(REJECTS, 32'h0001_0001, "REJECTS across the carry");
+
+    // wrap at 2^32
+    $display("regs_tb: wrap");
+    preset_rejects(32'hFFFF_FFFD);
+    pulse(REJECTED, 2);
+    expect_word(REJECTS, 32'hFFFF_FFFF, "REJECTS at 2^32 - 1");
+    pulse(REJECTED, 1);
+    expect_word(REJECTS, 32'h0000_0000, "REJECTS wrapped");
+    pulse(REJECTED, 3);
+    expect_word(REJECTS, 32'h0000_0003, "REJECTS counting after the wrap");
+
+    // writes never reach the counter
+    $display("regs_tb: writes to REJECTS and STATUS");
+    preset_rejects(32'h89AB_CDEF);
+    write_word(REJECTS, 32'h0000_0000);
+    write_word(STATUS, 32'hFFFF_FFFF);
+    expect_word(REJECTS, 32'h89AB_CDEF, "REJECTS after writes");
+
+    // AXI reset alone, with rejected results counted during it
+    $display("regs_tb: AXI reset alone");
+    @(negedge axi_clk);
+    axi_rst = 1'b1;
+    pulse(REJECTED, 3);
+    repeat (4) @(negedge axi_clk);
+    axi_rst = 1'b0;
+    expect_word(REJECTS, 32'h89AB_CDF2, "REJECTS through an AXI reset");
+    expect_word(ID, ID_EXPECTED, "ID after an AXI reset");
+
+    // core reset, with result_rejected held high through it
+    $display("regs_tb: core reset");
+    @(negedge core_clk);
+    events[REJECTED] = 1'b1;
+    core_rst = 1'b1;
+    repeat (3) @(negedge core_clk);
+    expect_word(REJECTS, 32'd0, "REJECTS during a core reset with result_rejected high");
+    events[REJECTED] = 1'b0;
+    core_rst = 1'b0;
+    expect_word(REJECTS, 32'd0, "REJECTS after a core reset");
+    for (int k = 0; k < REJECTED; k++) expect_word(CANDIDATES + 10'(k), 32'd0, {EVENT_NAMES[k], " after a core reset"});
+    pulse(REJECTED, 2);
+    expect_word(REJECTS, 32'd2, "REJECTS counting after a core reset");
+    expect_word(AFTER_REJECTS, 32'd0, "unmapped word after REJECTS at the end");
+
+    if (errors == 0) begin
+      $display("PASS: regs_tb, %0d checks", checks);
+      $finish;
+    end else begin
+      $display("FAIL: regs_tb, %0d of %0d checks failed", errors, checks);
+      $fatal(1, "regs_tb failed");
+    end
+  end
+
+  // watchdog
+  initial begin
+    #100000;
+    $display("FAIL: regs_tb did not finish");
+    $fatal(1, "regs_tb timed out");
+  end
+
+endmodule
