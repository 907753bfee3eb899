Release 1.4 testbench: the KEPT counter at offset 0x02C and the ID revision 03, checked with the other
counters, and the kept run, which reads KEPT in mid-candidate, through both resets and past 255.

--- a/tb/ashtarak_gme_tb.sv
+++ b/tb/ashtarak_gme_tb.sv
@@ -17,9 +17,10 @@
   localparam logic [11:0] REG_FILL_WAITS = 12'h020;
   localparam logic [11:0] REG_CONFIG = 12'h024;
   localparam logic [11:0] REG_REJECTS = 12'h028;
+  localparam logic [11:0] REG_KEPT = 12'h02C;
 
   // reset values
-  localparam logic [31:0] ID_VALUE = 32'h474D_4502;
+  localparam logic [31:0] ID_VALUE = 32'h474D_4503;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
   localparam logic [31:0] PICTURE_RESET = 32'h021C_03C0;
   localparam logic [31:0] STEP_RESET = 32'h0000_0100;
@@ -302,6 +303,24 @@
   logic [255:0] case_results [$];
   int case_first_result [$];
 
+  // Kept trials of each result, from the reference model, keyed by the result's hex text
+  int kept_of_result [string];
+  int kept_taken = 0;
+
+  function automatic int result_kept(logic [255:0] result);
+    string key;
+    key = $sformatf("%h", result);
+    if (kept_of_result.exists(key)) return kept_of_result[key];
+    if (!result[REJECTED_BIT]) fail({"no kept trial count for result ", describe_result(result)});
+    return 0;
+  endfunction
+
+  // Add up the kept trials of the results taken since the last core reset, which clears KEPT too
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) kept_taken = 0;
+    else if (res_valid && res_ready) kept_taken += result_kept(res_data);
+  end
+
   int unsigned random_state = 32'h0BAD_5EED;
   int seed_value = 1;
 
@@ -373,6 +392,18 @@
       case_results.push_back(result);
     end
 
+    // record the model's kept trials of each result
+    if (gme_tb_kept::kept_results(name) != results)
+      fail($sformatf("%s: %0d results, the model's kept trial list holds %0d", path, results, gme_tb_kept::kept_results(name)));
+    foreach (case_results[i]) begin
+      string key;
+      key = $sformatf("%h", case_results[i]);
+      if (kept_of_result.exists(key) && kept_of_result[key] != gme_tb_kept::kept_trials(name, i))
+        fail($sformatf("%s: result %0d has %0d kept trials, another case's equal result %0d", path, i,
+                       gme_tb_kept::kept_trials(name, i), kept_of_result[key]));
+      kept_of_result[key] = gme_tb_kept::kept_trials(name, i);
+    end
+
     // check the case against its format
     if (results != candidates + lasts)
       fail($sformatf("%s: %0d results for %0d candidates, %0d of them last", path, results, candidates, lasts));
@@ -491,6 +522,7 @@
     repeat (4) @(posedge core_clk);
     check_register(REG_ID, ID_VALUE, "ID after power-on");
     check_register(REG_REJECTS, 0, "REJECTS after power-on");
+    check_register(REG_KEPT, 0, "KEPT after power-on");
   endtask
 
   task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
@@ -515,11 +547,25 @@
     $finish;
   endtask
 
-  // Compare REJECTS with the rejected results that the monitor saw taken. Call it only while no result moves.
+  // Compare KEPT with the kept trials of the results taken. Call it only while no candidate is refined.
+  task automatic check_kept(string what);
+    check_register(REG_KEPT, {24'd0, 8'(kept_taken)}, {what, ": KEPT"});
+  endtask
+
+  // Compare REJECTS with the rejected results that the monitor saw taken, and KEPT with their kept trials. Call
+  // it only while no result moves and no candidate is refined.
   task automatic check_rejects(string what);
     check_register(REG_REJECTS, 32'(sink.rejected_taken), {what, ": REJECTS"});
+    check_kept(what);
   endtask
 
+  function automatic int case_kept();
+    int total;
+    total = 0;
+    foreach (case_results[i]) total += kept_of_result[$sformatf("%h", case_results[i])];
+    return total;
+  endfunction
+
   function automatic int case_rejects();
     int total;
     total = 0;
@@ -760,10 +806,11 @@
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS reset");
     check_register(REG_CONFIG, gme_pkg::FILTER_PAIRS, "CONFIG");
     check_register(REG_REJECTS, 0, "REJECTS reset");
+    check_register(REG_KEPT, 0, "KEPT reset");
 
     // check unmapped addresses
     $display("[cycle %0d] registers: unmapped addresses", cycle);
-    unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       check_register(unmapped[i], 0, "unmapped address");
       write_register(unmapped[i], 32'hFFFF_FFFF);
@@ -829,6 +876,8 @@
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a write");
     write_register(REG_REJECTS, 32'h55);
     check_register(REG_REJECTS, 0, "REJECTS after a write");
+    write_register(REG_KEPT, 32'h55);
+    check_register(REG_KEPT, 0, "KEPT after a write");
     write_register(REG_STATUS, 32'hFFFF_FFFB);
     check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after writing zero to bit 2");
     write_register(REG_STATUS, 32'h0000_0004, 4'b1110);
@@ -948,6 +997,7 @@
     write_register(REG_CTRL, case_ctrl ^ 32'h2);
     wait_results("registers case with writes during its passes", 60000);
     check_register(REG_PASSES, 3 * case_passes(), "PASSES after three cases");
+    check_kept("after three cases");
 
     test_settings_capture();
   endtask
@@ -1131,6 +1181,8 @@
         wait_results($sformatf("settings: candidate %0d edges after a write to %s", edge_offset, names[target]), 20000);
       end
     end
+    check_kept("after the settings candidates");
+    if (kept_taken == 0) fail("settings: no trial was kept");
   endtask
 
   // Core reset alone
@@ -1226,6 +1278,7 @@
     check_register(REG_CANDIDATES, 0, "CANDIDATES during a core reset");
     check_register(REG_PASSES, 0, "PASSES during a core reset");
     check_register(REG_REJECTS, 0, "REJECTS during a core reset");
+    check_register(REG_KEPT, 0, "KEPT during a core reset");
     while (cycle - offset < 60) @(posedge core_clk);
     @(negedge core_clk);
     core_rst_n = 1'b1;
@@ -1234,6 +1287,7 @@
     check_register(REG_STALLS, 0, "STALLS after a core reset");
     check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a core reset");
     check_register(REG_REJECTS, 0, "REJECTS after a core reset");
+    check_register(REG_KEPT, 0, "KEPT after a core reset");
 
     // finish with a clean case
     run_case("case after the core resets", 60000);
@@ -1464,6 +1518,7 @@
     core_reset_and_requeue($sformatf("%0d rejected results taken and one waiting", taken_before), 0);
     wait_cycles(12);
     check_register(REG_REJECTS, 0, "REJECTS after a core reset in mid-traffic");
+    check_register(REG_KEPT, 0, "KEPT after a core reset in mid-traffic");
     check_register(REG_CANDIDATES, 0, "CANDIDATES after a core reset in mid-traffic");
 
     // count again from zero
@@ -1508,9 +1563,89 @@
              sink.rejected_taken, sink.rejected_wait_cycles);
   endtask
 
+  // Kept trials and the KEPT counter
+  localparam int KEPT_WRAP = 256;
+
+  // Poll KEPT while candidates are refined. It moves by one at each kept trial, never falls, and stays within
+  // the kept trials of the results taken and of the two results expected next.
+  task automatic poll_kept(string what, int stop_at, output int steps);
+    logic [31:0] value, previous;
+    int low, high;
+    steps = 0;
+    read_register(REG_KEPT, previous);
+    while (sink.pending() > 0 && int'(previous[7:0]) < stop_at) begin
+      read_register(REG_KEPT, value);
+      low = kept_taken;
+      high = low;
+      for (int i = 0; i < 2 && i < sink.expected.size(); i++) high += result_kept(sink.expected[i]);
+      if (value[31:8] != 0 || value[7:0] < previous[7:0] || value[7:0] > previous[7:0] + 8'd1)
+        fail($sformatf("%s: KEPT went from %h to %h between two reads", what, previous, value));
+      else if (int'(value) < low || int'(value) > high)
+        fail($sformatf("%s: KEPT reads %0d, outside %0d..%0d", what, value, low, high));
+      if (value != previous) steps++;
+      previous = value;
+    end
+  endtask
+
+  task automatic test_kept();
+    logic [31:0] value, previous;
+    int steps, total, rounds;
+    load_case("refine");
+    cycle_limit = 2600000;
+    power_on();
+    program_case();
+    $display("[cycle %0d] kept: %0d kept trials in each %s case", cycle, case_kept(), case_name);
+    if (case_kept() == 0) fail("kept: the case keeps no trial");
+
+    // reset the core in the middle of a candidate
+    queue_case();
+    poll_kept("kept: case cut by a core reset", 3, steps);
+    $display("[cycle %0d] kept: core reset with KEPT at %0d and a candidate in its trials", cycle, steps);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    wait_cycles(4);
+    check_register(REG_KEPT, 0, "KEPT during a core reset");
+    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    check_register(REG_KEPT, 0, "KEPT in the first cycles after a core reset");
+    check_register(REG_ID, ID_VALUE, "ID after a core reset");
+
+    // read KEPT through a case, in the middle of each candidate
+    queue_case();
+    poll_kept("kept: case after the core reset", KEPT_WRAP, steps);
+    wait_results("kept: case after the core reset", 200000);
+    check_kept("after the case after the core reset");
+    if (steps != case_kept()) fail($sformatf("kept: KEPT stepped %0d times in one case, expected %0d", steps, case_kept()));
+
+    // an AXI reset leaves KEPT alone and the settings at their reset values
+    pulse_axi_reset();
+    check_kept("after an AXI reset");
+    check_register(REG_ID, ID_VALUE, "ID after an AXI reset");
+    write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
+    program_case();
+
+    // Run past 255 kept trials, reading after every case as the firmware does, and add up the differences
+    $display("[cycle %0d] kept: repeat the case past %0d kept trials", cycle, KEPT_WRAP - 1);
+    read_register(REG_KEPT, previous);
+    total = kept_taken;
+    rounds = 0;
+    while (kept_taken < KEPT_WRAP) begin
+      queue_case();
+      rounds++;
+      wait_results($sformatf("kept: repeat %0d", rounds), 200000);
+      read_register(REG_KEPT, value);
+      total += int'(8'(value[7:0] - previous[7:0]));
+      previous = value;
+      check_kept($sformatf("kept: repeat %0d", rounds));
+    end
+    $display("COVER KEPT wrapped: %0d kept trials counted since the core reset, KEPT reads %0d", kept_taken, previous);
+    if (total != kept_taken)
+      fail($sformatf("kept: differences of KEPT add up to %0d, the results taken kept %0d trials", total, kept_taken));
+  endtask
+
   // select the run
-  localparam string TESTS [11] = '{"workload", "refine", "reject", "edges", "short", "stall", "registers", "reset_core",
-                                   "reset_axi", "reset_both", "rejects"};
+  localparam string TESTS [12] = '{"workload", "refine", "reject", "edges", "short", "stall", "registers", "reset_core",
+                                   "reset_axi", "reset_both", "rejects", "kept"};
 
   initial begin
     bit known;
@@ -1594,5 +1729,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    #0.1;
+    if (test_name == "kept") begin
+      test_kept();
+      finish_bench();
+    end
+  end
 
 endmodule
