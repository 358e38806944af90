--- a/rtl/bnr_ring.sv
+++ b/rtl/bnr_ring.sv
@@ -55,11 +55,29 @@
     .sync_out(reset_sampled_n)
   );
 
+  // The acknowledge is held for two ring cycles after the request is withdrawn. A core reset can
+  // clear the acknowledge after the ring has seen it for one cycle only, and the core may then
+  // answer the withdrawn request once more after its release. That second acknowledge ends within
+  // three core cycles of the withdrawal, so the synchroniser passes it, if at all, inside the hold
+  // and ring_busy stays 1 until the handshake has ended.
+  logic [1:0] withdrawn;
+  logic       acknowledge_held;
+
+  assign acknowledge_held = acknowledge_seen | (|withdrawn);
+
+  always_ff @(posedge ring_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      withdrawn <= 2'b00;
+    end else begin
+      withdrawn <= {withdrawn[0], request & acknowledge_held};
+    end
+  end
+
   // Busy, update and shift
   logic update_taken;
   logic shift_taken;
 
-  assign ring_busy = request | acknowledge_seen | ~reset_n;
+  assign ring_busy = request | acknowledge_held | ~reset_n;
   assign update_taken = ring_update & ~ring_busy;
   assign shift_taken = ring_shift & ~ring_update & ~ring_busy;
 
@@ -69,7 +87,7 @@
       request <= 1'b0;
     end else if (update_taken) begin
       request <= 1'b1;
-    end else if (acknowledge_seen) begin
+    end else if (acknowledge_held) begin
       request <= 1'b0;
     end
   end
