--- a/tb/bnr_tb.sv
+++ b/tb/bnr_tb.sv
@@ -123,7 +123,14 @@
   // Errors
   int errors = 0;
 
+  // Trial of the handshake reset phase that owns a failure, -1 outside it
+  int handshake_owner = -1;
+
   function automatic void fail(input string message);
+    if (handshake_owner >= 0) begin
+      handshake_fail(message);
+      return;
+    end
     errors++;
     if (errors <= ERROR_LIMIT)
       $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
@@ -132,6 +139,7 @@
   endfunction
 
   function automatic void fatal(input string message);
+    handshake_owner = -1;
     fail(message);
     $fatal(1, "BENCH FAIL: %0d errors", errors);
   endfunction
@@ -1138,6 +1146,355 @@
     ring_wait_not_busy(RING_RELEASE_RING_CYCLES, "the first ring reset release");
   endtask
 
+  // ring_busy monitor of every run. A rise must come at a ring edge that takes an update, or with
+  // ring_rst_n low. Whether the next edge takes an update is sampled a quarter period before it,
+  // when the port and ring_busy have settled.
+  bit   busy_update_due = 1'b0;
+  logic busy_level = 1'bx;
+  int   busy_rises_unexplained = 0;
+
+  always @(negedge ring_clk) begin
+    #(RING_PERIOD_NS / 4.0);
+    busy_update_due = ring_update === 1'b1 && ring_busy === 1'b0;
+  end
+
+  always @(ring_busy) begin
+    if (checking && busy_level === 1'b0 && ring_busy === 1'b1 && ring_rst_n === 1'b1 && !busy_update_due) begin
+      busy_rises_unexplained++;
+      fail("ring_busy rose without a taken ring_update or ring_rst_n");
+    end
+    busy_level = ring_busy;
+  end
+
+  // Core reset in the update handshake, a phase of core_reset after its other checks. Each trial
+  // raises an update at ring edge U while the block is idle and pulses core_rst_n at an offset
+  // from U. The host then loads the next map as the integration notes give it, the shadow is read
+  // back, and a stripe must use that map in every unit. Failures are reported with their trial,
+  // and the phase runs on to its last trial past the error limit.
+  localparam int HANDSHAKE_TRIALS = 64;
+  localparam int HANDSHAKE_RING_PERIOD = 0;
+  localparam int HANDSHAKE_CORE_CYCLES = 1;
+  localparam int HANDSHAKE_RING_FIRST = 1;
+  localparam int HANDSHAKE_RING_LAST = 8;
+  localparam int HANDSHAKE_CORE_LAST = 11;
+  localparam int HANDSHAKE_CORE_LONGEST = 2;
+  localparam real HANDSHAKE_RESET_DELAY_NS = 5.0;
+  localparam int HANDSHAKE_EDGES = 16;
+  localparam int HANDSHAKE_FAILS_SHOWN = 6;
+  localparam int HANDSHAKE_TRIAL_CYCLES = 24000;
+
+  // The ring-period trials again at the 150 MHz grade's core period
+  localparam real HANDSHAKE_SHORT_PERIOD_NS = 6.66;
+
+  // The specification gives no bound for ring_busy after a core reset in the handshake, so the
+  // host takes that of an update while idle, counted from the release
+  localparam int HANDSHAKE_FALL_RING_CYCLES = BUSY_FALL_RING_CYCLES;
+
+  int          handshake_count = 0;
+  int          handshake_errors = 0;
+  int          handshake_kind [HANDSHAKE_TRIALS];
+  int          handshake_offset [HANDSHAKE_TRIALS];
+  int          handshake_cycles [HANDSHAKE_TRIALS];
+  real         handshake_period [HANDSHAKE_TRIALS];
+  real         handshake_fall_ns [HANDSHAKE_TRIALS];
+  string       handshake_busy [HANDSHAKE_TRIALS];
+  int          handshake_wait [HANDSHAKE_TRIALS];
+  int          handshake_rises [HANDSHAKE_TRIALS];
+  int          handshake_refused [HANDSHAKE_TRIALS];
+  logic [11:0] handshake_first [HANDSHAKE_TRIALS];
+  logic [11:0] handshake_map [HANDSHAKE_TRIALS];
+  int          handshake_first_wrong [HANDSHAKE_TRIALS];
+  int          handshake_map_wrong [HANDSHAKE_TRIALS];
+  int          handshake_stripe [HANDSHAKE_TRIALS];
+  int          handshake_right [HANDSHAKE_TRIALS];
+  int          handshake_seen [HANDSHAKE_TRIALS];
+  int          handshake_failures [HANDSHAKE_TRIALS];
+  bit          handshake_released = 1'b0;
+
+  function automatic void handshake_fail(input string message);
+    handshake_errors++;
+    handshake_failures[handshake_owner]++;
+    if (handshake_failures[handshake_owner] <= HANDSHAKE_FAILS_SHOWN)
+      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s, handshake reset trial %0d", $realtime, core_cycle,
+               message, handshake_owner);
+  endfunction
+
+  function automatic void handshake_add(input int kind, input int offset, input int cycles, input real period);
+    if (handshake_count >= HANDSHAKE_TRIALS)
+      fatal("bench: too many handshake reset trials");
+    handshake_kind[handshake_count] = kind;
+    handshake_offset[handshake_count] = offset;
+    handshake_cycles[handshake_count] = cycles;
+    handshake_period[handshake_count] = period;
+    handshake_busy[handshake_count] = "";
+    handshake_wait[handshake_count] = 0;
+    handshake_rises[handshake_count] = 0;
+    handshake_refused[handshake_count] = 0;
+    handshake_first_wrong[handshake_count] = 0;
+    handshake_map_wrong[handshake_count] = 0;
+    handshake_stripe[handshake_count] = -1;
+    handshake_right[handshake_count] = 0;
+    handshake_seen[handshake_count] = 0;
+    handshake_failures[handshake_count] = 0;
+    handshake_count++;
+  endfunction
+
+  // Output of the trial's stripe against the case with the host's map in every unit
+  int handshake_watch = -1;
+  int handshake_expected = 0;
+
+  always @(negedge core_clk) begin
+    if (handshake_watch >= 0 && out_valid === 1'b1) begin
+      if (handshake_seen[handshake_watch] < quads &&
+          out_quad === expected_store[handshake_expected + handshake_seen[handshake_watch]])
+        handshake_right[handshake_watch]++;
+      handshake_seen[handshake_watch]++;
+    end
+  end
+
+  function automatic bit maps_differ(input logic [11:0] first, input logic [11:0] second);
+    for (int position = 0; position < ring_length; position++)
+      if (ring_bit(first, position) != ring_bit(second, position))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The whole map of state from this falling ring edge on, with ring_out compared bit for bit
+  // with the map held before. Counts the shifts driven while ring_busy is 1 and the bits read wrong.
+  task automatic handshake_load(input logic [11:0] state, input logic [11:0] held, output int refused,
+                                output int wrong);
+    refused = 0;
+    wrong = 0;
+    for (int position = 0; position < ring_length; position++) begin
+      if (position > 0)
+        @(negedge ring_clk);
+      if (ring_busy !== 1'b0)
+        refused++;
+      if (ring_out !== ring_bit(held, position))
+        wrong++;
+      ring_in = ring_bit(state, position);
+      ring_shift = 1'b1;
+    end
+    @(negedge ring_clk);
+    ring_shift = 1'b0;
+    ring_in = 1'b0;
+  endtask
+
+  // core_rst_n low for one ring period from HANDSHAKE_RESET_DELAY_NS after edge U + offset, or
+  // for one or two core periods from a quarter period after the offset-th falling core edge
+  // after U (0 the first), clear of both core edges
+  task automatic handshake_core_reset(input int trial, input real update_ns);
+    if (handshake_kind[trial] == HANDSHAKE_RING_PERIOD) begin
+      repeat (handshake_offset[trial])
+        @(posedge ring_clk);
+      #(HANDSHAKE_RESET_DELAY_NS);
+    end else begin
+      @(negedge core_clk);
+      repeat (handshake_offset[trial])
+        @(negedge core_clk);
+      #(core_period_ns / 4.0);
+    end
+    core_rst_n = 1'b0;
+    handshake_fall_ns[trial] = $realtime - update_ns;
+    sb_head = sb_tail;
+    next_explicit = 1'b1;
+    next_base = '0;
+    if (handshake_kind[trial] == HANDSHAKE_RING_PERIOD) begin
+      @(posedge ring_clk);
+      #(HANDSHAKE_RESET_DELAY_NS);
+    end else begin
+      #(handshake_cycles[trial] * core_period_ns);
+    end
+    core_rst_n = 1'b1;
+    handshake_released = 1'b1;
+  endtask
+
+  task automatic handshake_record(input int trial);
+    string busy;
+    busy = "";
+    for (int step = 0; step < HANDSHAKE_EDGES; step++) begin
+      @(negedge ring_clk);
+      busy = {busy, (ring_busy === 1'b1) ? "1" : (ring_busy === 1'b0) ? "0" : "x"};
+    end
+    handshake_busy[trial] = busy;
+  endtask
+
+  // From a falling ring edge with the block idle and the trial's first map in the shadow, until
+  // the host's map is committed
+  task automatic handshake_update_and_reset(input int trial);
+    real update_ns;
+    int refused;
+    if (model_receiving || model_in_flight || sb_head != sb_tail)
+      fatal("bench: the block is not idle at the handshake trial's update");
+    if (ring_busy !== 1'b0)
+      fail("ring_busy 1 before the update");
+    handshake_released = 1'b0;
+    ring_update = 1'b1;
+    @(posedge ring_clk);
+    update_ns = $realtime;
+    fork
+      handshake_core_reset(trial, update_ns);
+      handshake_record(trial);
+      begin
+        @(negedge ring_clk);
+        ring_update = 1'b0;
+        if (ring_busy !== 1'b1)
+          fail("ring_busy not raised by the update");
+        while (!handshake_released)
+          @(negedge ring_clk);
+
+        // The host's load: ring_busy at 0, the whole map, ring_update, ring_busy at 0
+        while (ring_busy !== 1'b0 && handshake_wait[trial] < HANDSHAKE_FALL_RING_CYCLES) begin
+          @(negedge ring_clk);
+          handshake_wait[trial]++;
+        end
+        if (ring_busy !== 1'b0)
+          fail($sformatf("ring_busy still 1 %0d ring cycles after the core reset's release",
+                         HANDSHAKE_FALL_RING_CYCLES));
+        handshake_load(handshake_map[trial], handshake_first[trial], refused, handshake_first_wrong[trial]);
+        handshake_refused[trial] += refused;
+      end
+    join
+    ring_request_update(handshake_map[trial], ALL_NEW);
+    await_commit_idle();
+  endtask
+
+  // A stripe with the host's map, while the next map is shifted in and reads the shadow back
+  task automatic handshake_check(input int trial, input logic [11:0] next_map);
+    int image;
+    int refused;
+    image = stripes_opened % image_count;
+    handshake_expected = expected_offset(image, handshake_map[trial]);
+    if (handshake_expected < 0)
+      fatal($sformatf("bench: no expected stripe for image %0d, settings %03h", image, handshake_map[trial]));
+    handshake_watch = trial;
+    fork
+      begin
+        send_stripe(quads);
+        drive_idle(1);
+        handshake_stripe[trial] = stripes_opened - 1;
+        wait_drained();
+      end
+      begin
+        handshake_load(next_map, handshake_map[trial], refused, handshake_map_wrong[trial]);
+        handshake_refused[trial] += refused;
+      end
+    join
+    handshake_watch = -1;
+  endtask
+
+  function automatic string handshake_reset_name(input int trial);
+    if (handshake_kind[trial] == HANDSHAKE_RING_PERIOD)
+      return $sformatf("one ring period from U + %0d", handshake_offset[trial]);
+    return $sformatf("%s from U + %0d core cycles", (handshake_cycles[trial] == 1) ? "one core cycle" : "two core cycles",
+                     handshake_offset[trial]);
+  endfunction
+
+  function automatic bit handshake_wrong_map(input int trial);
+    return handshake_first_wrong[trial] > 0 || handshake_map_wrong[trial] > 0 ||
+           handshake_right[trial] != quads || handshake_seen[trial] != quads;
+  endfunction
+
+  function automatic void handshake_judge(input int trial);
+    if (handshake_refused[trial] > 0)
+      fail($sformatf("%0d shifts driven with ring_busy at 1", handshake_refused[trial]));
+    if (handshake_first_wrong[trial] > 0)
+      fail($sformatf("map %03h read back with %0d of %0d bits wrong during the host's load", handshake_first[trial],
+                     handshake_first_wrong[trial], ring_length));
+    if (handshake_map_wrong[trial] > 0)
+      fail($sformatf("the host's map %03h read back with %0d of %0d bits wrong", handshake_map[trial],
+                     handshake_map_wrong[trial], ring_length));
+    if (handshake_right[trial] != quads || handshake_seen[trial] != quads)
+      fail($sformatf("stripe %0d: %0d output quads, %0d of %0d equal to settings %03h", handshake_stripe[trial],
+                     handshake_seen[trial], handshake_right[trial], quads, handshake_map[trial]));
+    $display("handshake reset trial %0d: core_rst_n low %s at %0.3f ns, falling %0.1f ns after U, ring_busy after U to U + %0d %s, host waited %0d ring cycles, unwanted rises %0d, refused shifts %0d, bits wrong %0d of map %03h and %0d of map %03h, stripe %0d with %0d of %0d quads of %03h, %s",
+             trial, handshake_reset_name(trial), handshake_period[trial], handshake_fall_ns[trial], HANDSHAKE_EDGES - 1,
+             handshake_busy[trial], handshake_wait[trial], handshake_rises[trial], handshake_refused[trial],
+             handshake_first_wrong[trial], handshake_first[trial], handshake_map_wrong[trial], handshake_map[trial],
+             handshake_stripe[trial], handshake_right[trial], quads, handshake_map[trial],
+             (handshake_failures[trial] == 0) ? "pass" : "FAIL");
+  endfunction
+
+  task automatic run_handshake_reset();
+    real run_period;
+    logic [11:0] active;
+    logic [11:0] previous;
+    int refused;
+    int wrong;
+    int rises_before;
+    int rising;
+    int wrong_maps;
+    int failed;
+
+    run_period = core_period_ns;
+    handshake_count = 0;
+    for (int offset = HANDSHAKE_RING_FIRST; offset <= HANDSHAKE_RING_LAST; offset++)
+      handshake_add(HANDSHAKE_RING_PERIOD, offset, 0, run_period);
+    for (int cycles = 1; cycles <= HANDSHAKE_CORE_LONGEST; cycles++)
+      for (int offset = 0; offset <= HANDSHAKE_CORE_LAST; offset++)
+        handshake_add(HANDSHAKE_CORE_CYCLES, offset, cycles, run_period);
+    if (run_period != HANDSHAKE_SHORT_PERIOD_NS)
+      for (int offset = HANDSHAKE_RING_FIRST; offset <= HANDSHAKE_RING_LAST; offset++)
+        handshake_add(HANDSHAKE_RING_PERIOD, offset, 0, HANDSHAKE_SHORT_PERIOD_NS);
+    watchdog_cycles = core_cycle + (handshake_count + 2) * HANDSHAKE_TRIAL_CYCLES;
+
+    // The run leaves its last stripe's settings active and in the shadow. The host's maps
+    // alternate between sets 1 and 2, and each trial's first map takes the bilateral fields of
+    // the map before, so that it differs from both.
+    wait_drained();
+    if (stripes_opened == 0 || !stripe_resolved[stripes_opened - 1])
+      fatal("bench: the settings before the handshake reset phase are unknown");
+    active = stripe_state[stripes_opened - 1];
+    previous = active;
+    for (int trial = 0; trial < handshake_count; trial++) begin
+      handshake_map[trial] = (previous == uniform_state(1)) ? uniform_state(2) : uniform_state(1);
+      handshake_first[trial] = {handshake_map[trial][11:8], previous[7:4], handshake_map[trial][3:0]};
+      if (!maps_differ(handshake_first[trial], previous) || !maps_differ(handshake_first[trial], handshake_map[trial]))
+        fatal($sformatf("bench: map %03h does not differ from %03h and %03h", handshake_first[trial], previous,
+                        handshake_map[trial]));
+      previous = handshake_map[trial];
+    end
+    $display("handshake reset: %0d trials from core cycle %0d, settings %03h active", handshake_count, core_cycle,
+             active);
+
+    handshake_owner = 0;
+    @(negedge ring_clk);
+    handshake_load(handshake_first[0], active, refused, wrong);
+    if (refused > 0 || wrong > 0)
+      fail($sformatf("before the first trial, %0d shifts refused and %0d bits of map %03h read back wrong", refused,
+                     wrong, active));
+
+    for (int trial = 0; trial < handshake_count; trial++) begin
+      handshake_owner = trial;
+      rises_before = busy_rises_unexplained;
+      core_period_ns = handshake_period[trial];
+      ring_idle(2);
+      handshake_update_and_reset(trial);
+      handshake_check(trial, (trial + 1 < handshake_count) ? handshake_first[trial + 1] : handshake_map[trial]);
+      handshake_rises[trial] = busy_rises_unexplained - rises_before;
+      handshake_judge(trial);
+    end
+    handshake_owner = -1;
+    core_period_ns = run_period;
+    ring_idle(2);
+
+    rising = 0;
+    wrong_maps = 0;
+    failed = 0;
+    for (int trial = 0; trial < handshake_count; trial++) begin
+      if (handshake_rises[trial] > 0)
+        rising++;
+      if (handshake_wrong_map(trial))
+        wrong_maps++;
+      if (handshake_failures[trial] > 0)
+        failed++;
+    end
+    $display("handshake reset: %0d trials, %0d with an unwanted ring_busy rise, %0d with a wrong map, %0d failed, %0d failures",
+             handshake_count, rising, wrong_maps, failed, handshake_errors);
+    if (failed > 0)
+      fail($sformatf("handshake reset: %0d of %0d trials failed", failed, handshake_count));
+  endtask
+
   // Runs
 
   // Loaded settings, then back-to-back stripes
@@ -1838,6 +2195,7 @@
       "core_reset": begin
         run_core_reset();
         run_boundary_sweep(1 << BOUNDARY_BILATERAL, 1, uniform_state(1));
+        run_handshake_reset();
       end
       "ring_reset": begin
         run_ring_reset();
