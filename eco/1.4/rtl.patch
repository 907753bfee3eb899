Release 1.4 RTL change: the KEPT counter of kept refine trials at offset 0x02C, and ID revision 03.

--- a/rtl/ashtarak_gme.sv
+++ b/rtl/ashtarak_gme.sv
@@ -111,6 +111,7 @@
   logic                  core_busy;
   logic                  cand_accepted;
   logic                  pass_done;
+  logic                  trial_kept;
 
   // tiles
   logic       tile_valid;
@@ -244,7 +245,8 @@
     .result_data   (result_data),
     .busy          (core_busy),
     .cand_accepted (cand_accepted),
-    .pass_done     (pass_done)
+    .pass_done     (pass_done),
+    .trial_kept    (trial_kept)
   );
 
   // quantization, shear and walkers
@@ -536,7 +538,8 @@
     .pass_done      (pass_done),
     .stall          (stall_cycle),
     .fill_wait      (fill_wait),
-    .result_rejected (result_rejected)
+    .result_rejected (result_rejected),
+    .trial_kept     (trial_kept)
   );
 
   // The synchronized resets reach the logic two edges after a port falls, so each handshake
--- a/rtl/gme_pkg.sv
+++ b/rtl/gme_pkg.sv
@@ -30,7 +30,7 @@
   localparam int HOLD_COPIES = 8;
 
   // register map
-  // The low byte is the revision: 01 for release 1.0, 02 from release 1.1.
-  localparam logic [31:0] ID_VALUE = 32'h474D4502;
+  // The low byte is the revision: 01 for release 1.0, 02 from release 1.1, 03 from release 1.4.
+  localparam logic [31:0] ID_VALUE = 32'h474D4503;
 
 endpackage
--- a/rtl/gme_refine.sv
+++ b/rtl/gme_refine.sv
@@ -44,7 +44,8 @@
   // status
   output logic                    busy,
   output logic                    cand_accepted,
-  output logic                    pass_done
+  output logic                    pass_done,
+  output logic                    trial_kept
 );
 
   typedef logic [5:0][PARAM_BITS-1:0] model_t;
@@ -121,7 +122,6 @@
   logic        trial_skip;
   logic        trial_scored;
   logic        trial_finished;
-  logic        trial_kept;
   logic        base_checked;
   logic        base_scored;
   logic        job_start;
--- a/rtl/gme_regs.sv
+++ b/rtl/gme_regs.sv
@@ -34,7 +34,8 @@
   input  logic                  pass_done,
   input  logic                  stall,
   input  logic                  fill_wait,
-  input  logic                  result_rejected
+  input  logic                  result_rejected,
+  input  logic                  trial_kept
 );
 
   // word offsets
@@ -49,6 +50,7 @@
   localparam logic [9:0] FILL_WAITS = 10'h008;
   localparam logic [9:0] CONFIG = 10'h009;
   localparam logic [9:0] REJECTS = 10'h00A;
+  localparam logic [9:0] KEPT = 10'h00B;
 
   // reset values
   localparam logic [10:0] WIDTH_RESET = 11'd960;
@@ -65,6 +67,8 @@
   logic [9:0]  height;
   logic        reset_seen;
   logic [7:0]  revision;
+  logic        kept_clk;
+  logic [7:0]  kept;
 
   logic [COUNTERS-1:0]       increment;
   logic [COUNTERS-1:0][31:0] counter;
@@ -177,6 +181,22 @@
     assign counter[k] = {high, low};
   end
 
+  // count kept refine trials
+  gme_clock_gate u_kept_gate (
+    .clk         (core_clk),
+    .enable      (core_rst || trial_kept),
+    .test_enable (test_enable),
+    .gated_clk   (kept_clk)
+  );
+
+  always_ff @(posedge kept_clk) begin
+    if (core_rst) begin
+      kept <= 8'd0;
+    end else begin
+      kept <= kept + 8'd1;
+    end
+  end
+
   // Revision byte, from tie cells that a metal-only change can rewire
   gme_revision #(.REVISION(ID_VALUE[7:0])) u_revision (.revision(revision));
 
@@ -195,6 +215,7 @@
       FILL_WAITS: reg_read_data = counter[3];
       CONFIG: reg_read_data = {30'd0, 2'(FILTER_PAIRS)};
       REJECTS: reg_read_data = counter[4];
+      KEPT: reg_read_data = {24'd0, kept};
       default: reg_read_data = 32'd0;
     endcase
   end
