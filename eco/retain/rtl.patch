--- a/rtl/bnr_coring.sv
+++ b/rtl/bnr_coring.sv
@@ -1,11 +1,13 @@
-// Level-0 coring and the output registers.
+// Level-0 coring with detail retention, and the output registers.
 // Each plane gets its threshold t from its own noise lookup, which reads the
-// coring settings in one stage only, two cycles after the quad enters. The soft
-// threshold out = E1 + sign(d) * max(|d| - t, 0), with d = G0 - E1, is formed
-// as G0 - t or G0 + t when |d| > t and as E1 otherwise, so the last stage has
-// one adder beside one compare. Markers travel with the quad. The output registers run on the
-// free clock and take the markers only when the schedule clock pulses at the same edge, so a
-// frozen edge gives a cycle with out_valid at 0.
+// coring settings in one stage only, two cycles after the quad enters; the
+// plane's retain setting is sampled in that stage too and travels with the quad.
+// The threshold stage forms the soft threshold as G0 - t or G0 + t when |d| > t
+// and as E1 otherwise (the base), beside m = min(|d|, t). The retain stage adds or
+// subtracts the retained share (m * retain + 8) >> 4 as one sum. Markers travel
+// with the quad. The output registers run on the free clock and take the markers
+// only when the schedule clock pulses at the same edge, so a frozen edge gives a
+// cycle with out_valid at 0.
 module bnr_coring #(
   parameter int NOISE_SEGMENTS = 16
 ) (
@@ -42,8 +44,13 @@
   // Stages of bnr_noise_lookup, mean to threshold register
   localparam int LOOKUP_PIPE = 5;
 
-  // Latency, inputs to the out_* registers
-  localparam int CORE_PIPE = LOOKUP_STAGE + LOOKUP_PIPE + 1;
+  // Stage of the threshold registers
+  localparam int THRESHOLD_STAGE = LOOKUP_STAGE + LOOKUP_PIPE;
+
+  // Latency, inputs to the out_* registers, with the retain stage
+  localparam int CORE_PIPE = THRESHOLD_STAGE + 2;
+
+  localparam int RETAIN_BASE = coring_retain_base(NOISE_SEGMENTS);
 
   // Marker line, bit order valid, sos, eos, sol, eol
   logic [4:0] entry_markers;
@@ -79,19 +86,19 @@
   end
 
   // E1 and G0 lines
-  logic [QUAD_BITS-1:0] e1_line [1:CORE_PIPE-1];
-  logic [QUAD_BITS-1:0] g0_line [1:CORE_PIPE-1];
+  logic [QUAD_BITS-1:0] e1_line [1:THRESHOLD_STAGE];
+  logic [QUAD_BITS-1:0] g0_line [1:THRESHOLD_STAGE];
 
   always_ff @(posedge clk) begin
     e1_line[1] <= e1_quad;
     g0_line[1] <= g0_quad;
-    for (int k = 2; k < CORE_PIPE; k++) begin
+    for (int k = 2; k <= THRESHOLD_STAGE; k++) begin
       e1_line[k] <= e1_line[k-1];
       g0_line[k] <= g0_line[k-1];
     end
   end
 
-  // Per plane lookup and soft threshold
+  // Per plane lookup, soft threshold and retention
   logic [QUAD_BITS-1:0] cored;
 
   for (genvar p = 0; p < PLANES; p++) begin : plane
@@ -113,14 +120,24 @@
     logic [SAMPLE_BITS-1:0] magnitude;
     logic negative;
 
-    assign e1_early = e1_line[CORE_PIPE-2][SAMPLE_BITS*p +: SAMPLE_BITS];
-    assign g0_early = g0_line[CORE_PIPE-2][SAMPLE_BITS*p +: SAMPLE_BITS];
+    assign e1_early = e1_line[THRESHOLD_STAGE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
+    assign g0_early = g0_line[THRESHOLD_STAGE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
 
     always_ff @(posedge clk) begin
       negative <= g0_early < e1_early;
       magnitude <= (g0_early < e1_early) ? e1_early - g0_early : g0_early - e1_early;
     end
 
+    // Retain line, sampled with the lookup's settings
+    logic [RETAIN_BITS-1:0] retain_line [1:LOOKUP_PIPE];
+
+    always_ff @(posedge clk) begin
+      retain_line[1] <= settings[RETAIN_BASE + RETAIN_BITS*p +: RETAIN_BITS];
+      for (int k = 2; k <= LOOKUP_PIPE; k++) begin
+        retain_line[k] <= retain_line[k-1];
+      end
+    end
+
     // Soft threshold
     // When |d| > t the result lies strictly between E1 and G0, so G0 - t or
     // G0 + t fits 12 bits and only the threshold's low bits enter the sum.
@@ -128,12 +145,45 @@
     logic [SAMPLE_BITS-1:0] g0_late;
     logic outside;
     logic [SAMPLE_BITS-1:0] shrunk;
+    logic [SAMPLE_BITS-1:0] base_value;
 
-    assign e1_late = e1_line[CORE_PIPE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
-    assign g0_late = g0_line[CORE_PIPE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
+    assign e1_late = e1_line[THRESHOLD_STAGE][SAMPLE_BITS*p +: SAMPLE_BITS];
+    assign g0_late = g0_line[THRESHOLD_STAGE][SAMPLE_BITS*p +: SAMPLE_BITS];
     assign outside = (threshold[15:SAMPLE_BITS] == '0) && (magnitude > threshold[SAMPLE_BITS-1:0]);
     assign shrunk = negative ? g0_late + threshold[SAMPLE_BITS-1:0] : g0_late - threshold[SAMPLE_BITS-1:0];
-    assign cored[SAMPLE_BITS*p +: SAMPLE_BITS] = outside ? shrunk : e1_late;
+    assign base_value = outside ? shrunk : e1_late;
+
+    // Removed detail m = min(|d|, t), with t saturated to 12 bits
+    logic [SAMPLE_BITS-1:0] threshold_limited;
+    logic [SAMPLE_BITS-1:0] removed;
+
+    assign threshold_limited = (threshold[15:SAMPLE_BITS] == '0) ? threshold[SAMPLE_BITS-1:0] : '1;
+    assign removed = (magnitude < threshold_limited) ? magnitude : threshold_limited;
+
+    // Retain stage
+    logic [SAMPLE_BITS-1:0] late_base;
+    logic [SAMPLE_BITS-1:0] late_removed;
+    logic late_negative;
+    logic [RETAIN_BITS-1:0] late_retain;
+
+    always_ff @(posedge clk) begin
+      late_base <= base_value;
+      late_removed <= removed;
+      late_negative <= negative;
+      late_retain <= retain_line[LOOKUP_PIPE];
+    end
+
+    // Retained share as one sum
+    // (16 base + m r + 8) >> 4 and (16 base - m r + 7) >> 4 equal base + kept and
+    // base - kept with kept = (m r + 8) >> 4. Since kept <= m the result lies
+    // between E1 and G0, so the 17-bit sum never wraps.
+    logic [SAMPLE_BITS+RETAIN_BITS-1:0] share;
+    logic [SAMPLE_BITS+RETAIN_BITS:0] total;
+
+    assign share = late_removed * late_retain;
+    assign total = late_negative ? {1'b0, late_base, 4'd7} - {1'b0, share}
+                                 : {1'b0, late_base, 4'd8} + {1'b0, share};
+    assign cored[SAMPLE_BITS*p +: SAMPLE_BITS] = total[RETAIN_BITS +: SAMPLE_BITS];
 
   end
 
--- a/rtl/bnr_pkg.sv
+++ b/rtl/bnr_pkg.sv
@@ -23,6 +23,7 @@
   localparam int BASE_BITS = 12;
   localparam int SLOPE_BITS = 8;
   localparam int SEGMENT_BITS = BREAKPOINT_BITS + BASE_BITS + SLOPE_BITS;
+  localparam int RETAIN_BITS = 4;
 
   localparam int BLACK_FIELD_BITS = PLANES * BLACK_BITS;
   localparam int BILATERAL_PLANE_BITS = RANGE_SHIFT_BITS + RANGE_ENTRIES * RANGE_WEIGHT_BITS;
@@ -32,10 +33,15 @@
     return GAIN_BITS + segments * SEGMENT_BITS;
   endfunction
 
-  function automatic int coring_field_bits(int segments);
+  // The retain fields follow every plane's gain and profile, so released fields keep their bits
+  function automatic int coring_retain_base(int segments);
     return PLANES * coring_plane_bits(segments);
   endfunction
 
+  function automatic int coring_field_bits(int segments);
+    return coring_retain_base(segments) + PLANES * RETAIN_BITS;
+  endfunction
+
   function automatic int ring_length(int segments);
     return BLACK_FIELD_BITS + BILATERAL_FIELD_BITS + coring_field_bits(segments);
   endfunction
--- a/rtl/bnr_ring.sv
+++ b/rtl/bnr_ring.sv
@@ -3,7 +3,7 @@
 // ring_busy stays high until that four-phase handshake has finished. Shifts are ignored while busy,
 // so the shadow is stable whenever the core may read it.
 module bnr_ring #(
-  parameter int RING_LENGTH = 2656
+  parameter int RING_LENGTH = 2672
 ) (
   input  logic                   ring_clk,
   // The clear sampler takes ring_rst_n as data, besides the reset synchroniser
--- a/rtl/bnr_settings.sv
+++ b/rtl/bnr_settings.sv
@@ -127,7 +127,7 @@
     end
   end
 
-  // Active coring settings
+  // Active coring settings, retain fields included
   logic coring_clk;
 
   bnr_clock_gate coring_gate (
