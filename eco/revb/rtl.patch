--- a/rtl/bnr.sv
+++ b/rtl/bnr.sv
@@ -67,7 +67,7 @@
 
   // Settings ring and active settings. The settings unit runs on the free clock, so that it
   // sees a dropped request and withdraws its acknowledge while the schedule is frozen; its copies
-  // still come only at boundaries, which the schedule signals in cycles that advance.
+  // come only at boundaries, and only at edges that advance the schedule.
   logic [RING_LENGTH-1:0]      shadow;
   logic                        request;
   logic                        acknowledge;
@@ -135,6 +135,7 @@
     .request            (request),
     .acknowledge        (acknowledge),
     .idle               (idle),
+    .advance            (advance),
     .stripe_start       (stripe_start),
     .stripe_parity      (receive_parity),
     .bilateral_boundary (bilateral_boundary),
--- a/rtl/bnr_settings.sv
+++ b/rtl/bnr_settings.sv
@@ -1,8 +1,10 @@
 // Active settings in the core clock domain. The update request from the ring domain is synchronised,
 // and each unit (black levels, bilateral, coring) then copies its fields from the shadow at its own
 // boundary of the target stripe, which is the first stripe to start after the request is seen; while
-// the block is idle every unit copies at once. The acknowledge rises after the three copies and falls
-// when the request is seen low, and a request that drops earlier cancels the copies not yet made.
+// the block is idle every unit copies at once. The unit runs on the free clock, while the boundaries
+// come from the schedule clock and hold through a frozen edge, so a unit copies only at an edge that
+// advances the schedule. The acknowledge rises after the three copies and falls when the request is
+// seen low, and a request that drops earlier cancels the copies not yet made.
 module bnr_settings #(
   parameter int NOISE_SEGMENTS = 16
 ) (
@@ -13,6 +15,7 @@
   input  logic                                                  request,
   output logic                                                  acknowledge,
   input  logic                                                  idle,
+  input  logic                                                  advance,
   input  logic                                                  stripe_start,
   input  logic                                                  stripe_parity,
   input  logic                                                  bilateral_boundary,
@@ -59,9 +62,11 @@
   assign bilateral_target = bilateral_boundary & target_set & (bilateral_parity == target_parity);
   assign coring_target = coring_boundary & target_set & (coring_parity == target_parity);
 
+  // A stripe start always advances. The bilateral and coring boundaries stay high through a
+  // frozen edge, and a copy there would reach the previous stripe's last sample or quad.
   assign copy[0] = request_seen & wanted[0] & (idle | stripe_start);
-  assign copy[1] = request_seen & wanted[1] & (idle | bilateral_target);
-  assign copy[2] = request_seen & wanted[2] & (idle | coring_target);
+  assign copy[1] = request_seen & wanted[1] & (idle | (bilateral_target & advance));
+  assign copy[2] = request_seen & wanted[2] & (idle | (coring_target & advance));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
