--- a/tb/bnr_tb.sv
+++ b/tb/bnr_tb.sv
@@ -410,6 +410,45 @@
     return found;
   endfunction
 
+  // Boundary sweep records. A quad of a sweep stripe that fits no allowed outcome is reported
+  // with its trial, and the sweep runs on to its last trial rather than stop at ERROR_LIMIT.
+  localparam int BOUNDARY_TRIALS = 128;
+  localparam int BOUNDARY_QUADS_SHOWN = 12;
+
+  int    stripe_trial [STRIPES] = '{default: -1};
+  int    boundary_count = 0;
+  int    boundary_unit [BOUNDARY_TRIALS];
+  int    boundary_position [BOUNDARY_TRIALS];
+  int    boundary_cycles [BOUNDARY_TRIALS];
+  int    boundary_stripe [BOUNDARY_TRIALS];
+  logic [11:0] boundary_from [BOUNDARY_TRIALS];
+  logic [11:0] boundary_to [BOUNDARY_TRIALS];
+  int    boundary_wrong [BOUNDARY_TRIALS];
+  int    boundary_errors = 0;
+
+  // Settings of the case whose expected quad equals the one seen
+  function automatic string matching_settings(input int image, input int index, input logic [47:0] quad);
+    string names;
+    names = "";
+    for (int combo = 0; combo < combo_count; combo++)
+      if (combo_store[combo][31:12] == image[19:0] && expected_store[combo * quads + index] === quad)
+        names = (names == "") ? $sformatf("%03h", combo_store[combo][11:0]) :
+                                $sformatf("%s or %03h", names, combo_store[combo][11:0]);
+    return (names == "") ? "none of the case" : names;
+  endfunction
+
+  function automatic void boundary_quad_failed(input int stripe, input int row, input int column,
+                                               input logic [47:0] expected, input logic [11:0] state);
+    int trial;
+    trial = stripe_trial[stripe];
+    boundary_errors++;
+    boundary_wrong[trial]++;
+    if (boundary_wrong[trial] <= BOUNDARY_QUADS_SHOWN)
+      $display("BENCH FAIL at %0.3f ns, core cycle %0d: stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h (settings %s), boundary sweep trial %0d",
+               $realtime, core_cycle, stripe, row, column, expected, state, out_quad,
+               matching_settings(stripe_image[stripe], row * width + column, out_quad), trial);
+  endfunction
+
   // Scoreboard of accepted quads, in input order
   int sb_stripe [SCOREBOARD_DEPTH];
   int sb_index [SCOREBOARD_DEPTH];
@@ -611,8 +650,11 @@
           expected = expected_store[candidate_offset[stripe][pattern] + index];
           state = pattern_state(pattern, stripe_base[stripe], stripe_switched[stripe]);
         end
-      fail($sformatf("stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h",
-                     stripe, row, column, expected, state, out_quad));
+      if (stripe_trial[stripe] >= 0)
+        boundary_quad_failed(stripe, row, column, expected, state);
+      else
+        fail($sformatf("stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h",
+                       stripe, row, column, expected, state, out_quad));
       stripe_alive[stripe] = alive_before;
     end
     if (index == quads - 1) begin
@@ -1529,6 +1571,184 @@
              overlap_offset + overlap_left, width - 1 - overlap_right);
   endtask
 
+  // Boundary sweep of revision B. Each trial loads the other settings set, raises the update
+  // near the end of stripe s and sends stripe s + 1 right after it, with one stall of 1 to 3
+  // cycles near one unit's boundary. The sets 1 and 2 alternate, so every unit flips in every
+  // trial, and a copy made one edge early or late shows as a wrong quad of s or s + 1.
+  localparam int BOUNDARY_BLACK = 0;
+  localparam int BOUNDARY_BILATERAL = 1;
+  localparam int BOUNDARY_CORING = 2;
+  localparam int STALL_LONGEST = 3;
+
+  // Stall positions count quads of s + 1 from its first quad. Position 0 is the hold before its
+  // in_sos, and negative positions stall s before its last quads. The windows hold the black
+  // levels' quad 0, the first sample of B1(0) (cycles 42 to 48 of period 8 by the schedule, less
+  // any register of the R1 writer), and quad (0, 0) at the coring stage and the output register
+  // (cycles 72 and 80 of period 10).
+  localparam int BLACK_FIRST = -3;
+  localparam int BLACK_LAST = 3;
+  localparam int BILATERAL_PERIOD = 8;
+  localparam int BILATERAL_FIRST = 36;
+  localparam int BILATERAL_LAST = 54;
+  localparam int CORING_PERIOD = 10;
+  localparam int CORING_FIRST = 69;
+  localparam int CORING_LAST = 83;
+
+  // The update is taken about this many core cycles before s ends, so the core sees it in time
+  localparam int BOUNDARY_UPDATE_LEAD = 64;
+  localparam int BOUNDARY_TRIAL_CYCLES = 16000;
+
+  bit boundary_release = 1'b0;
+
+  function automatic void boundary_add(input int unit, input int position);
+    for (int cycles = 1; cycles <= STALL_LONGEST; cycles++) begin
+      if (boundary_count >= BOUNDARY_TRIALS)
+        fatal("bench: too many boundary sweep trials");
+      boundary_unit[boundary_count] = unit;
+      boundary_position[boundary_count] = position;
+      boundary_cycles[boundary_count] = cycles;
+      boundary_wrong[boundary_count] = 0;
+      boundary_count++;
+    end
+  endfunction
+
+  // A gap-free stripe of one image but for a stall of stall_cycles before quad stall_index
+  task automatic boundary_send(input int image, input int trial, input bit target, input int stall_index,
+                               input int stall_cycles, output int stripe);
+    @(negedge core_clk);
+    stripe = open_stripe();
+    if (target != (commit_target == stripe))
+      fatal($sformatf("bench: boundary sweep trial %0d: the update's target is stripe %0d, not %0d", trial,
+                      commit_target, target ? stripe : stripe + 1));
+    stripe_image[stripe] = image;
+    stripe_trial[stripe] = trial;
+    stream_stripe = stripe;
+    for (int index = 0; index < quads; index++) begin
+      if (index > 0) begin
+        if (index == stall_index)
+          repeat (stall_cycles)
+            drive_stall();
+        @(negedge core_clk);
+      end
+      stream_index = index;
+      drive_beat(image, index, stripe);
+    end
+  endtask
+
+  task automatic boundary_stream(input int image_before);
+    int position;
+    int cycles;
+    int stripe;
+    for (int trial = 0; trial < boundary_count; trial++) begin
+      while (!boundary_release)
+        drive_idle(1);
+      boundary_release = 1'b0;
+      position = boundary_position[trial];
+      cycles = boundary_cycles[trial];
+      boundary_send(image_before, trial, 1'b0, (position < 0) ? quads + position : -1, cycles, stripe);
+      if (position == 0)
+        repeat (cycles)
+          drive_stall();
+      boundary_send((image_before + 1) % image_count, trial, 1'b1, (position > 0) ? position : -1, cycles,
+                    stripe);
+      boundary_stripe[trial] = stripe;
+    end
+    drive_idle(1);
+  endtask
+
+  // Releases stripe s while the load still runs, so that s ends about BOUNDARY_UPDATE_LEAD core
+  // cycles after the load and the update. The shadow must read back as the previous set.
+  task automatic boundary_ring(input logic [11:0] first_state);
+    logic [11:0] current;
+    logic [11:0] next;
+    int lead;
+    current = first_state;
+    lead = $rtoi(real'(quads - BOUNDARY_UPDATE_LEAD) * core_period_ns / RING_PERIOD_NS);
+    if (lead <= 0 || lead >= ring_length)
+      fatal("bench: a stripe does not fit the boundary sweep's ring load");
+    for (int trial = 0; trial < boundary_count; trial++) begin
+      next = (current == uniform_state(1)) ? uniform_state(2) : uniform_state(1);
+      boundary_from[trial] = current;
+      boundary_to[trial] = next;
+      fork
+        ring_load(next, CHECK_STATE, current);
+        begin
+          ring_idle(ring_length - lead);
+          boundary_release = 1'b1;
+        end
+      join
+      ring_request_update(next, ALL_NEW);
+      await_commit(1'b1);
+      current = next;
+    end
+  endtask
+
+  function automatic string boundary_unit_name(input int unit);
+    case (unit)
+      BOUNDARY_BLACK: return "black levels";
+      BOUNDARY_BILATERAL: return "bilateral";
+      default: return "coring";
+    endcase
+  endfunction
+
+  function automatic void boundary_report();
+    int position;
+    int target;
+    int trials [3];
+    int failed [3];
+    string stall;
+    trials = '{0, 0, 0};
+    failed = '{0, 0, 0};
+    for (int trial = 0; trial < boundary_count; trial++) begin
+      position = boundary_position[trial];
+      target = boundary_stripe[trial];
+      if (position < 0)
+        stall = $sformatf("%0d-cycle stall before quad (%0d, %0d) of stripe %0d", boundary_cycles[trial],
+                          (quads + position) / width, (quads + position) % width, target - 1);
+      else if (position == 0)
+        stall = $sformatf("%0d-cycle hold before the in_sos of stripe %0d", boundary_cycles[trial], target);
+      else
+        stall = $sformatf("%0d-cycle stall before quad (%0d, %0d) of stripe %0d", boundary_cycles[trial],
+                          position / width, position % width, target);
+      $display("boundary sweep: trial %0d, %s, %s, settings %03h to %03h, wrong quads %0d", trial,
+               boundary_unit_name(boundary_unit[trial]), stall, boundary_from[trial], boundary_to[trial],
+               boundary_wrong[trial]);
+      trials[boundary_unit[trial]]++;
+      if (boundary_wrong[trial] > 0)
+        failed[boundary_unit[trial]]++;
+    end
+    for (int unit = 0; unit < 3; unit++)
+      if (trials[unit] > 0)
+        $display("boundary sweep: %s, %0d trials, %0d of them with wrong quads", boundary_unit_name(unit),
+                 trials[unit], failed[unit]);
+  endfunction
+
+  // Sweeps the units in the mask, with stripe s of image image_before and s + 1 of the other image.
+  // first_state is the set active and in the shadow when the sweep starts.
+  task automatic run_boundary_sweep(input int units, input int image_before, input logic [11:0] first_state);
+    boundary_count = 0;
+    if (units[BOUNDARY_BLACK])
+      for (int position = BLACK_FIRST; position <= BLACK_LAST; position++)
+        boundary_add(BOUNDARY_BLACK, position);
+    if (units[BOUNDARY_BILATERAL])
+      for (int cycle = BILATERAL_FIRST; cycle <= BILATERAL_LAST; cycle++)
+        boundary_add(BOUNDARY_BILATERAL, BILATERAL_PERIOD * width + cycle);
+    if (units[BOUNDARY_CORING])
+      for (int cycle = CORING_FIRST; cycle <= CORING_LAST; cycle++)
+        boundary_add(BOUNDARY_CORING, CORING_PERIOD * width + cycle);
+    watchdog_cycles = core_cycle + (boundary_count + 1) * BOUNDARY_TRIAL_CYCLES;
+
+    @(negedge ring_clk);
+    fork
+      boundary_stream(image_before);
+      boundary_ring(first_state);
+    join
+    wait_drained();
+    boundary_report();
+    if (boundary_errors > 0)
+      fail($sformatf("boundary sweep: wrong quads %0d", boundary_errors));
+  endtask
+
   // End of a run
   task automatic finish_run();
     real whole_per_cycle;
@@ -1615,8 +1835,14 @@
       "workload": run_stripes(3);
       "stripe_ends": run_stripes(3);
       "narrow": run_stripes(2);
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_boundary_sweep(1 << BOUNDARY_BILATERAL, 1, uniform_state(1));
+      end
+      "ring_reset": begin
+        run_ring_reset();
+        run_boundary_sweep((1 << BOUNDARY_BLACK) | (1 << BOUNDARY_CORING), 0, uniform_state(2));
+      end
       "ring_commit": run_ring_commit();
       "ring_reset_sweep": run_ring_reset_sweep();
       "identity": run_identity();
