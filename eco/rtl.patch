Release 1.1 RTL change: the REJECTS counter at offset 0x028 and the ID's revision 02.
Applied with patch -p1 to a copy of the release 1.0 sources by make.

--- a/rtl/ashtarak_gme.sv
+++ b/rtl/ashtarak_gme.sv
@@ -107,6 +107,7 @@ module ashtarak_gme
   logic [255:0]          result_data;
   logic                  result_valid;
   logic                  result_pending;
+  logic                  result_rejected;
   logic                  core_busy;
   logic                  cand_accepted;
   logic                  pass_done;
@@ -477,6 +478,11 @@ module ashtarak_gme
     .pending     (result_pending)
   );
 
+  // A rejected result is counted at the edge that takes it from the port. The raw core reset
+  // port is left out: while it is low and the synchronized reset not yet active, res_valid is
+  // held low, and the count is cleared once the synchronized reset acts.
+  assign result_rejected = result_valid && res_ready && res_data[228];
+
   // register slave
   gme_axi u_axi (
     .clk            (axi_clk),
@@ -529,7 +535,8 @@ module ashtarak_gme
     .cand_accepted  (cand_accepted),
     .pass_done      (pass_done),
     .stall          (stall_cycle),
-    .fill_wait      (fill_wait)
+    .fill_wait      (fill_wait),
+    .result_rejected (result_rejected)
   );
 
   // The synchronized resets reach the logic two edges after a port falls, so each handshake
--- a/rtl/gme_pkg.sv
+++ b/rtl/gme_pkg.sv
@@ -30,6 +30,7 @@ package gme_pkg;
   localparam int HOLD_COPIES = 8;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h474D4501;
+  // The low byte is the revision: 01 for release 1.0, 02 from release 1.1.
+  localparam logic [31:0] ID_VALUE = 32'h474D4502;
 
 endpackage
--- a/rtl/gme_regs.sv
+++ b/rtl/gme_regs.sv
@@ -33,7 +33,8 @@ module gme_regs
   input  logic                  cand_accepted,
   input  logic                  pass_done,
   input  logic                  stall,
-  input  logic                  fill_wait
+  input  logic                  fill_wait,
+  input  logic                  result_rejected
 );
 
   // word offsets
@@ -47,13 +48,14 @@ module gme_regs
   localparam logic [9:0] STALLS = 10'h007;
   localparam logic [9:0] FILL_WAITS = 10'h008;
   localparam logic [9:0] CONFIG = 10'h009;
+  localparam logic [9:0] REJECTS = 10'h00A;
 
   // reset values
   localparam logic [10:0] WIDTH_RESET = 11'd960;
   localparam logic [9:0] HEIGHT_RESET = 10'd540;
   localparam logic [15:0] STEP_RESET = 16'h0100;
 
-  localparam int COUNTERS = 4;
+  localparam int COUNTERS = 5;
 
   logic        picture_load;
   logic        step_load;
@@ -143,7 +145,7 @@ module gme_regs
   assign cfg_height = COORD_BITS'(height);
 
   // count core events
-  assign increment = {fill_wait, stall, pass_done, cand_accepted};
+  assign increment = {result_rejected, fill_wait, stall, pass_done, cand_accepted};
 
   // Each counter is split into halves, so the upper half's carry chain runs beside the
   // lower half's instead of after it.
@@ -188,6 +190,7 @@ module gme_regs
       STALLS: reg_read_data = counter[2];
       FILL_WAITS: reg_read_data = counter[3];
       CONFIG: reg_read_data = {30'd0, 2'(FILTER_PAIRS)};
+      REJECTS: reg_read_data = counter[4];
       default: reg_read_data = 32'd0;
     endcase
   end
