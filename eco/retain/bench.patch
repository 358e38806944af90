--- a/tb/bnr_tb.sv
+++ b/tb/bnr_tb.sv
@@ -6,6 +6,7 @@
   // Case stores
   localparam logic [31:0] CASE_MAGIC = 32'hB7A5_0001;
   localparam logic [31:0] FRAME_MAGIC = 32'hB7A5_0002;
+  localparam logic [31:0] HAND_MAGIC = 32'hB7A5_0003;
   localparam logic [47:0] SENTINEL_QUAD = 48'hE0F0_E0F0_E0F0;
   localparam logic [31:0] SENTINEL_WORD = 32'hE0F0_E0F0;
   localparam logic [3:0]  SENTINEL_BIT = 4'hE;
@@ -16,13 +17,17 @@
   localparam int STRIPES = 256;
   localparam int SCOREBOARD_DEPTH = 4096;
   localparam int ERROR_LIMIT = 20;
+  localparam int PLANES = 4;
 
   // Schedule constants of the specification (Schedule, Idle cycles and Latency)
   localparam int GAP_HOLD = 128;
   localparam int LATENCY_ROWS = 10;
-  localparam int LATENCY_CYCLES = 81;
+  localparam int LATENCY_CYCLES = 82;
   localparam int HISTORY = 65536;
 
+  // Revision B's pipeline has one coring stage less, for the runs that show what its RTL lacks
+  localparam int REVISION_B_LATENCY_CYCLES = 81;
+
   // Ring timing
   localparam real RING_PERIOD_NS = 40.0;
   localparam int REQUEST_SEEN_CYCLES = 8;
@@ -168,6 +173,15 @@
   logic [31:0] combo_store [0:COMBO_WORDS-1];
   logic [3:0]  ring_store [0:RING_WORDS-1];
 
+  // Per set, the twin set without retain (FF for none) in bits 23:16 and retain(p) in bits
+  // 4p + 3 .. 4p
+  logic [31:0] retain_store [0:16];
+
+  // Image and settings set of the samples checked by hand, from hand.hex
+  int hand_image = -1;
+  int hand_set = -1;
+  int hand_checked = 0;
+
   // Two stripes of one frame, the second overlap_offset quads to the right of the first
   logic [31:0] frame_params [0:7];
   logic [47:0] overlap_store [0:EXPECTED_WORDS-1];
@@ -175,8 +189,10 @@
   int overlap_left;
   int overlap_right;
 
+  // Bits shifted into the block, and bits of each set's image in the case
   int segments;
   int ring_length;
+  int ring_stride;
   int width;
   int height;
   int image_count;
@@ -186,14 +202,20 @@
   int bilateral_bits;
   int coring_bits;
   int quads;
+  int retain_position;
+  string revision = "r";
+  int latency_cycles;
   int latency_bound;
   int latency_base;
   int watchdog_cycles = 0;
 
   task automatic load_case();
+    string cases_root;
     if (!$value$plusargs("test=%s", test_name))
       fatal("no +test= given");
-    case_folder = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases_root))
+      cases_root = "tests/cases";
+    case_folder = {cases_root, "/", test_name};
     if (test_name == "random_config") begin
       if (!$value$plusargs("seed=%d", seed))
         seed = 1;
@@ -206,7 +228,7 @@
       fatal($sformatf("%s/params.hex is missing or stale; run model/make_cases.py", case_folder));
 
     segments = params[1];
-    ring_length = params[2];
+    ring_stride = params[2];
     width = params[3];
     height = params[4];
     image_count = params[5];
@@ -217,12 +239,19 @@
     coring_bits = params[10];
     quads = params[11];
     latency_bound = 12 * width + 24;
-    latency_base = LATENCY_ROWS * width + LATENCY_CYCLES;
 
-    if (quads != width * height || ring_length != black_bits + bilateral_bits + coring_bits)
+    // +revision=b drives revision B's map, the bits before the retain fields, and expects its
+    // latency, so that a run on revision B's RTL differs from revision R only by the retention
+    void'($value$plusargs("revision=%s", revision));
+    if (revision != "r" && revision != "b")
+      fatal($sformatf("+revision=%s: only r and b are known", revision));
+    latency_cycles = (revision == "b") ? REVISION_B_LATENCY_CYCLES : LATENCY_CYCLES;
+    latency_base = LATENCY_ROWS * width + latency_cycles;
+
+    if (quads != width * height || ring_stride != black_bits + bilateral_bits + coring_bits)
       fatal("case sizes disagree");
     if (image_count * quads >= INPUT_WORDS || combo_count * quads >= EXPECTED_WORDS ||
-        combo_count >= COMBO_WORDS || set_count * ring_length >= RING_WORDS)
+        combo_count >= COMBO_WORDS || set_count * ring_stride >= RING_WORDS || set_count > 16)
       fatal("case too large for the bench's stores");
     if (width % 4 != 0 || width < 128 || width > 256 || height % 4 != 0 || height < 16)
       fatal($sformatf("stripe %0d x %0d is outside the specified sizes", width, height));
@@ -230,22 +259,39 @@
     input_store[image_count * quads] = '0;
     expected_store[combo_count * quads] = '0;
     combo_store[combo_count] = '0;
-    ring_store[set_count * ring_length] = '0;
+    ring_store[set_count * ring_stride] = '0;
+    retain_store[set_count] = '0;
     $readmemh({case_folder, "/input.hex"}, input_store);
     $readmemh({case_folder, "/expected.hex"}, expected_store);
     $readmemh({case_folder, "/combos.hex"}, combo_store);
     $readmemh({case_folder, "/ring.hex"}, ring_store);
+    $readmemh({case_folder, "/retain.hex"}, retain_store);
     if (input_store[image_count * quads] !== SENTINEL_QUAD ||
         expected_store[combo_count * quads] !== SENTINEL_QUAD ||
         combo_store[combo_count] !== SENTINEL_WORD ||
-        ring_store[set_count * ring_length] !== SENTINEL_BIT)
+        ring_store[set_count * ring_stride] !== SENTINEL_BIT ||
+        retain_store[set_count] !== SENTINEL_WORD)
       fatal($sformatf("case files in %s do not match params.hex", case_folder));
 
+    // The four retain fields follow the last coring field
+    retain_position = black_bits + bilateral_bits + PLANES * (8 + 32 * segments);
+    if (ring_stride != retain_position + 4 * PLANES)
+      fatal($sformatf("the case's map of %0d bits has no retain fields after bit %0d", ring_stride,
+                      retain_position - 1));
+    for (int set_index = 0; set_index < set_count; set_index++)
+      for (int plane = 0; plane < PLANES; plane++)
+        if (ring_field(set_index, retain_position + 4 * plane, 4) != retain_of(set_index, plane))
+          fatal($sformatf("retain.hex disagrees with the ring image of set %0d", set_index));
+    ring_length = (revision == "b") ? retain_position : ring_stride;
+
     if (test_name == "overlap")
       load_frame();
+    if (test_name == "identity")
+      load_hand();
 
-    $display("test %s, cases %s: W %0d, H %0d, NOISE_SEGMENTS %0d, ring %0d bits, latency bound %0d cycles",
-             test_name, case_folder, width, height, segments, ring_length, latency_bound);
+    $display("test %s, cases %s, revision %s: W %0d, H %0d, NOISE_SEGMENTS %0d, ring %0d bits, latency 10W + %0d, bound %0d cycles",
+             test_name, case_folder, revision, width, height, segments, ring_length, latency_cycles,
+             latency_bound);
   endtask
 
   task automatic load_frame();
@@ -300,7 +346,7 @@
       set_index = state[7:4];
     else
       set_index = state[3:0];
-    return ring_store[set_index * ring_length + position][0];
+    return ring_store[set_index * ring_stride + position][0];
   endfunction
 
   // Stripe records
@@ -332,6 +378,9 @@
   int          commit_target = -1;
   bit          request_outstanding = 1'b0;
 
+  // Image of the update's target stripe, when a run asks for one
+  int          pending_image = -1;
+
   function automatic int open_stripe();
     int stripe;
     stripe = stripes_opened;
@@ -358,6 +407,9 @@
       stripe_switched[stripe] = pending_switched;
       update_pending = 1'b0;
       commit_target = stripe;
+      if (pending_image >= 0)
+        stripe_image[stripe] = pending_image;
+      pending_image = -1;
     end else begin
       stripe_alive[stripe] = ALL_OLD;
       stripe_switched[stripe] = '0;
@@ -410,6 +462,157 @@
     return found;
   endfunction
 
+  // Retain fields and sets
+  function automatic int ring_field(input int set_index, input int position, input int bits);
+    int value;
+    value = 0;
+    for (int bit_index = 0; bit_index < bits; bit_index++)
+      value |= int'(ring_store[set_index * ring_stride + position + bit_index][0]) << bit_index;
+    return value;
+  endfunction
+
+  function automatic int retain_of(input int set_index, input int plane);
+    return int'((retain_store[set_index] >> (4 * plane)) & 32'hF);
+  endfunction
+
+  // Ring position of a coring field of plane p: gain, then breakpoint, base and slope of each segment
+  function automatic int coring_position(input int plane);
+    return black_bits + bilateral_bits + plane * (8 + 32 * segments);
+  endfunction
+
+  // Sets that differ in every plane's retain and in no other field
+  function automatic bit differ_in_retain_alone(input int first, input int second);
+    for (int position = 0; position < retain_position; position++)
+      if (ring_store[first * ring_stride + position] !== ring_store[second * ring_stride + position])
+        return 1'b0;
+    for (int plane = 0; plane < PLANES; plane++)
+      if (retain_of(first, plane) == retain_of(second, plane))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A wrong quad that equals the outcome of one of its allowed settings without retain shows a
+  // lost retention
+  function automatic string retention_note(input int stripe, input int index, input logic [7:0] alive,
+                                           input logic [47:0] quad);
+    logic [11:0] state;
+    logic [7:0] twin;
+    int offset;
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      if (alive[pattern]) begin
+        state = pattern_state(pattern, stripe_base[stripe], stripe_switched[stripe]);
+        twin = retain_store[state[3:0]][23:16];
+        if (twin != 8'hFF) begin
+          offset = expected_offset(stripe_image[stripe], {state[11:4], twin[3:0]});
+          if (offset >= 0 && expected_store[offset + index] === quad)
+            return $sformatf(", the quad of settings %03h without retain %04h", state,
+                             retain_store[state[3:0]][15:0]);
+        end
+      end
+    end
+    return "";
+  endfunction
+
+  // Samples checked by hand at retain 8, in run identity. Each row of the hand image holds
+  // level + a in even columns and level - a in odd ones. The binomial taps (1 4 6 4 1) cancel
+  // that pattern in both directions, and mirrored borders keep its parity, so G1, G2 and R1 equal
+  // the level and E1 is the level everywhere, with d = a or -a. Every breakpoint is 0, every base
+  // sigma and every slope 0, so t = (gain x sigma + 8) >> 4 at any mean.
+  localparam int HAND_RETAIN = 8;
+  localparam int HAND_SAMPLES = 13;
+
+  int hand_level [PLANES] = '{2000, 1000, 3000, 100};
+  int hand_gain [PLANES] = '{16, 255, 32, 8};
+  int hand_sigma [PLANES] = '{40, 300, 100, 13};
+
+  // (16 x 40 + 8) >> 4 = 40, (255 x 300 + 8) >> 4 = 4781, (32 x 100 + 8) >> 4 = 200 and
+  // (8 x 13 + 8) >> 4 = 7. Plane 1's threshold passes 4095, so m = |d| there.
+  int hand_threshold [PLANES] = '{40, 4781, 200, 7};
+
+  // m = min(|d|, t saturated to 4095), kept = (8m + 8) >> 4, out = E1 + sign(d) (max(|d| - t, 0) + kept)
+  //  1  plane 0, a = 30:   d = 30,   m = 30,  kept = 248 >> 4 = 15,  out 2000 + 15 = 2015, without 2000
+  //  2  plane 0, a = 30:   d = -30,  m = 30,  kept = 15,             out 2000 - 15 = 1985, without 2000
+  //  3  plane 0, a = 100:  d = 100,  m = 40,  kept = 328 >> 4 = 20,  out 2000 + 60 + 20 = 2080, without 2060
+  //  4  plane 0, a = 100:  d = -100, m = 40,  kept = 20,             out 2000 - 80 = 1920, without 1940
+  //  5  plane 0, a = 41:   d = 41,   m = 40,  kept = 20,             out 2000 + 1 + 20 = 2021, without 2001
+  //  6  plane 1, a = 900:  d = 900,  m = 900, kept = 7208 >> 4 = 450, out 1000 + 450 = 1450, without 1000
+  //  7  plane 1, a = 999:  d = -999, m = 999, kept = 8000 >> 4 = 500, out 1000 - 500 = 500, without 1000
+  //  8  plane 2, a = 1000: d = 1000, m = 200, kept = 1608 >> 4 = 100, out 3000 + 800 + 100 = 3900, without 3800
+  //  9  plane 2, a = 201:  d = -201, m = 200, kept = 100,            out 3000 - 1 - 100 = 2899, without 2999
+  // 10  plane 3, a = 7:    d = 7,    m = 7,   kept = 64 >> 4 = 4,     out 100 + 4 = 104, without 100
+  // 11  plane 3, a = 5:    d = -5,   m = 5,   kept = 48 >> 4 = 3,     out 100 - 3 = 97, without 100
+  // 12  plane 3, a = 100:  d = 100,  m = 7,   kept = 4,               out 100 + 93 + 4 = 197, without 193
+  // 13  plane 3, a = 1:    d = -1,   m = 1,   kept = 16 >> 4 = 1,     out 100 - 1 = 99, without 100
+  int hand_row [HAND_SAMPLES] = '{0, 0, 3, 3, 2, 5, 4, 0, 2, 0, 1, 4, 3};
+  int hand_column [HAND_SAMPLES] = '{0, 127, 0, 1, 64, 10, 1, 64, 1, 0, 1, 10, 127};
+  int hand_plane [HAND_SAMPLES] = '{0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 3, 3};
+  int hand_input [HAND_SAMPLES] = '{2030, 1970, 2100, 1900, 2041, 1900, 1, 4000, 2799, 107, 95, 200, 99};
+  int hand_output [HAND_SAMPLES] = '{2015, 1985, 2080, 1920, 2021, 1450, 500, 3900, 2899, 104, 97, 197, 99};
+  int hand_without [HAND_SAMPLES] = '{2000, 2000, 2060, 1940, 2001, 1000, 1000, 3800, 2999, 100, 100, 193, 100};
+
+  function automatic int input_sample(input int image, input int row, input int column, input int plane);
+    return int'(input_store[image * quads + row * width + column][12 * plane +: 12]);
+  endfunction
+
+  // The case must hold the hand image and settings as typed here
+  task automatic load_hand();
+    logic [31:0] words [0:3];
+    int position;
+    words[0] = '0;
+    words[3] = '0;
+    $readmemh({case_folder, "/hand.hex"}, words);
+    if (words[0] !== HAND_MAGIC || words[3] !== SENTINEL_WORD)
+      fatal($sformatf("%s/hand.hex is missing or stale; run model/make_cases.py", case_folder));
+    hand_image = words[1];
+    hand_set = words[2];
+    if (hand_image >= image_count || hand_set >= set_count)
+      fatal("hand.hex names an image or set that the case lacks");
+
+    for (int plane = 0; plane < PLANES; plane++) begin
+      if ((hand_gain[plane] * hand_sigma[plane] + 8) >> 4 != hand_threshold[plane])
+        fatal($sformatf("bench: typed threshold of plane %0d is wrong", plane));
+      position = coring_position(plane);
+      if (ring_field(hand_set, 12 * plane, 12) != 0 || ring_field(hand_set, position, 8) != hand_gain[plane] ||
+          retain_of(hand_set, plane) != HAND_RETAIN)
+        fatal($sformatf("hand settings of plane %0d are not black 0, gain %0d, retain %0d", plane,
+                        hand_gain[plane], HAND_RETAIN));
+      for (int segment = 0; segment < segments; segment++)
+        if (ring_field(hand_set, position + 8 + 32 * segment, 12) != 0 ||
+            ring_field(hand_set, position + 20 + 32 * segment, 12) != hand_sigma[plane] ||
+            ring_field(hand_set, position + 32 + 32 * segment, 8) != 0)
+          fatal($sformatf("hand profile of plane %0d is not flat at sigma %0d", plane, hand_sigma[plane]));
+      for (int row = 0; row < height; row++)
+        for (int column = 0; column < width; column++)
+          if (input_sample(hand_image, row, column, plane) != input_sample(hand_image, row, column % 2, plane) ||
+              input_sample(hand_image, row, 0, plane) + input_sample(hand_image, row, 1, plane) !=
+              2 * hand_level[plane])
+            fatal($sformatf("hand image is not level + a, level - a at row %0d column %0d plane %0d", row,
+                            column, plane));
+    end
+    for (int sample = 0; sample < HAND_SAMPLES; sample++)
+      if (input_sample(hand_image, hand_row[sample], hand_column[sample], hand_plane[sample]) != hand_input[sample])
+        fatal($sformatf("hand sample %0d: the case's input is not %0d", sample + 1, hand_input[sample]));
+  endtask
+
+  function automatic void check_hand_samples(input int stripe, input int index);
+    logic [11:0] state;
+    int value;
+    if (!stripe_settled(stripe, state) || state != uniform_state(hand_set))
+      return;
+    for (int sample = 0; sample < HAND_SAMPLES; sample++) begin
+      if (hand_row[sample] * width + hand_column[sample] == index) begin
+        value = int'(out_quad[12 * hand_plane[sample] +: 12]);
+        hand_checked++;
+        if (value != hand_output[sample])
+          fail($sformatf("hand sample %0d, stripe %0d row %0d column %0d plane %0d: input %0d, E1 %0d, threshold %0d, retain %0d, expected %0d, got %0d%s",
+                         sample + 1, stripe, hand_row[sample], hand_column[sample], hand_plane[sample],
+                         hand_input[sample], hand_level[hand_plane[sample]], hand_threshold[hand_plane[sample]],
+                         HAND_RETAIN, hand_output[sample], value,
+                         (value == hand_without[sample]) ? ", the value without retain" : ""));
+      end
+    end
+  endfunction
+
   // Boundary sweep records. A quad of a sweep stripe that fits no allowed outcome is reported
   // with its trial, and the sweep runs on to its last trial rather than stop at ERROR_LIMIT.
   localparam int BOUNDARY_TRIALS = 128;
@@ -438,15 +641,17 @@
   endfunction
 
   function automatic void boundary_quad_failed(input int stripe, input int row, input int column,
-                                               input logic [47:0] expected, input logic [11:0] state);
+                                               input logic [47:0] expected, input logic [11:0] state,
+                                               input logic [7:0] alive);
     int trial;
     trial = stripe_trial[stripe];
     boundary_errors++;
     boundary_wrong[trial]++;
     if (boundary_wrong[trial] <= BOUNDARY_QUADS_SHOWN)
-      $display("BENCH FAIL at %0.3f ns, core cycle %0d: stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h (settings %s), boundary sweep trial %0d",
+      $display("BENCH FAIL at %0.3f ns, core cycle %0d: stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h (settings %s)%s, boundary sweep trial %0d",
                $realtime, core_cycle, stripe, row, column, expected, state, out_quad,
-               matching_settings(stripe_image[stripe], row * width + column, out_quad), trial);
+               matching_settings(stripe_image[stripe], row * width + column, out_quad),
+               retention_note(stripe, row * width + column, alive, out_quad), trial);
   endfunction
 
   // Scoreboard of accepted quads, in input order
@@ -613,8 +818,9 @@
 
     // Latency by the frozen edges of the flight, and the bound where no stripe stalled
     assert (latency == expected_latency)
-      else fail($sformatf("stripe %0d row %0d column %0d: latency %0d cycles, expected 10W + 81 + %0d frozen edges = %0d",
-                          stripe, row, column, latency, expected_latency - latency_base, expected_latency));
+      else fail($sformatf("stripe %0d row %0d column %0d: latency %0d cycles, expected 10W + %0d + %0d frozen edges = %0d",
+                          stripe, row, column, latency, latency_cycles, expected_latency - latency_base,
+                          expected_latency));
     if (stalls == 0) begin
       assert (latency <= latency_bound)
         else fail($sformatf("stripe %0d row %0d column %0d: latency %0d cycles exceeds 12W + 24 = %0d",
@@ -651,12 +857,15 @@
           state = pattern_state(pattern, stripe_base[stripe], stripe_switched[stripe]);
         end
       if (stripe_trial[stripe] >= 0)
-        boundary_quad_failed(stripe, row, column, expected, state);
+        boundary_quad_failed(stripe, row, column, expected, state, alive_before);
       else
-        fail($sformatf("stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h",
-                       stripe, row, column, expected, state, out_quad));
+        fail($sformatf("stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h%s",
+                       stripe, row, column, expected, state, out_quad,
+                       retention_note(stripe, index, alive_before, out_quad)));
       stripe_alive[stripe] = alive_before;
     end
+    if (hand_set >= 0 && stripe_image[stripe] == hand_image)
+      check_hand_samples(stripe, index);
     if (index == quads - 1) begin
       if (!stripe_settled(stripe, state))
         fail($sformatf("stripe %0d: output fits more than one settings outcome", stripe));
@@ -706,9 +915,9 @@
         if (core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH] >=
             latency_base + frozen_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle)) begin
           sb_late_reported = sb_head;
-          fail($sformatf("stripe %0d quad %0d not out %0d cycles after entering, 10W + 81 + %0d frozen edges",
+          fail($sformatf("stripe %0d quad %0d not out %0d cycles after entering, 10W + %0d + %0d frozen edges",
                          sb_stripe[sb_head % SCOREBOARD_DEPTH], sb_index[sb_head % SCOREBOARD_DEPTH],
-                         core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH],
+                         core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH], latency_cycles,
                          frozen_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle)));
         end else if (core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH] > latency_bound &&
                      stalls_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle) == 0) begin
@@ -911,10 +1120,13 @@
 
   // Core reset in mid-traffic. The interrupted stripe's beats keep coming and must be ignored,
   // and the port is released at a falling edge.
+  logic out_eos_at_reset;
+
   task automatic core_reset_in_traffic(input int image, input int index, input int hold_cycles);
     @(negedge core_clk);
     drive_beat(image, index, -1);
     #(core_period_ns / 4.0);
+    out_eos_at_reset = out_eos;
     core_rst_n = 1'b0;
     sb_head = sb_tail;
     for (int stripe = 0; stripe < stripes_opened; stripe++)
@@ -930,8 +1142,9 @@
       commit_target = -1;
     end
     #(core_period_ns / 8.0);
-    assert (out_valid === 1'b0)
-      else fail("out_valid not cleared by core_rst_n");
+    assert (out_valid === 1'b0 && {out_sol, out_eol, out_sos, out_eos} === 4'b0000)
+      else fail($sformatf("out_valid %b, markers sol %b eol %b sos %b eos %b not cleared by core_rst_n",
+                          out_valid, out_sol, out_eol, out_sos, out_eos));
     for (int cycle = 1; cycle < hold_cycles; cycle++) begin
       @(negedge core_clk);
       drive_beat(image, (index + cycle) % quads, -1);
@@ -1158,11 +1371,48 @@
         ring_request_update(uniform_state(1), ALL_NEW);
         await_commit(1'b1);
         wait_stripes_opened(commit_target + 2);
+
+        // The hand image as the target of an update to the hand settings
+        ring_load(uniform_state(hand_set), CHECK_STATE, uniform_state(1));
+        wait_mid_stripe();
+        pending_image = hand_image;
+        ring_request_update(uniform_state(hand_set), ALL_NEW);
+        await_commit(1'b1);
+        wait_stripes_opened(commit_target + 2);
         stream_stop = 1'b1;
       end
     join
   endtask
 
+  // Gap-free boundary at which retain alone changes. Set 3 of ring_commit's case is set 1 with
+  // another retain in every plane. The update is raised in mid-stripe, so the next stripe is the
+  // target and follows at once, and its first quads enter the coring while the last quads of the
+  // stripe before are still in it. Those must leave with the old retain and the target's with the
+  // new one.
+  localparam int RETAIN_OTHER_SET = 3;
+  int retain_boundaries = 0;
+
+  task automatic retain_boundary(input int from_set, input int to_set);
+    int target;
+    if (set_count <= RETAIN_OTHER_SET || !differ_in_retain_alone(from_set, to_set))
+      fatal($sformatf("bench: sets %0d and %0d of the case must differ in every retain and nothing else",
+                      from_set, to_set));
+    ring_load(uniform_state(to_set), CHECK_STATE, uniform_state(from_set));
+    wait_mid_stripe();
+    ring_request_update(uniform_state(to_set), ALL_NEW);
+    await_commit(1'b1);
+    target = commit_target;
+    if (stripe_start[target] != stripe_start[target - 1] + quads)
+      fail($sformatf("retain boundary: stripe %0d does not follow stripe %0d at once", target, target - 1));
+    if (stripe_last_out[target - 1] < 0 || stripe_first_out[target] != stripe_last_out[target - 1] + 1)
+      fail($sformatf("retain boundary: the output of stripe %0d does not follow that of stripe %0d at once",
+                     target, target - 1));
+    retain_boundaries++;
+    $display("retain boundary: stripe %0d with retain %04h, stripe %0d with retain %04h, back to back",
+             target - 1, retain_store[from_set][15:0], target, retain_store[to_set][15:0]);
+    wait_stripes_opened(target + 2);
+  endtask
+
   // Load during traffic with read-back, commit in mid-stripe, shifts while busy
   task automatic run_ring_commit();
     load_and_commit_idle(uniform_state(1));
@@ -1184,6 +1434,8 @@
         await_commit(1'b1);
         wait_stripes_opened(commit_target + 2);
         update_during_stall(uniform_state(1), uniform_state(2));
+        retain_boundary(1, RETAIN_OTHER_SET);
+        retain_boundary(RETAIN_OTHER_SET, 1);
         stream_stop = 1'b1;
       end
     join
@@ -1285,7 +1537,7 @@
     ring_load(state, CHECK_TAIL, '0);
     wait_mid_stripe();
     pause_stripe = stream_stripe + 1;
-    pause_index = LATENCY_ROWS * width + LATENCY_CYCLES + 1;
+    pause_index = LATENCY_ROWS * width + latency_cycles + 1;
     ring_request_update(state, ALL_NEW);
     wait_pause_on();
     target = commit_target;
@@ -1327,21 +1579,51 @@
     join
   endtask
 
-  // Core reset alone in mid-traffic three times: without an update pending, with one pending and
-  // the next in_sos 40 beats after the release, and with one pending and the next in_sos in the
-  // first cycle after the release
+  // Core reset alone in mid-traffic three times: without an update pending as the last quad of a
+  // stripe leaves, with one pending and the next in_sos 40 beats after the release, and with one
+  // pending and the next in_sos in the first cycle after the release
   bit reset_target_armed = 1'b0;
   bit reset_first_armed = 1'b0;
 
+  // The first beats of a new stripe, up to the one driven in the cycle before the last quad of
+  // stripe previous is due at the output. A core reset asserted after the next falling edge then
+  // meets out_eos at 1.
+  task automatic send_stripe_until_last_out(input int previous, output int count);
+    int stripe;
+    int last_in;
+    @(negedge core_clk);
+    stripe = open_stripe();
+    stream_stripe = stripe;
+    last_in = -1;
+    for (int entry = sb_head; entry < sb_tail; entry++)
+      if (sb_stripe[entry % SCOREBOARD_DEPTH] == previous && sb_index[entry % SCOREBOARD_DEPTH] == quads - 1)
+        last_in = sb_time[entry % SCOREBOARD_DEPTH];
+    if (last_in < 0)
+      fatal($sformatf("bench: the last quad of stripe %0d is not in flight", previous));
+    for (count = 0; count < quads; ) begin
+      if (count > 0)
+        @(negedge core_clk);
+      stream_index = count;
+      drive_beat(stripe_image[stripe], count, stripe);
+      count++;
+      if (core_cycle + 1 - last_in == latency_base + frozen_between(last_in, core_cycle))
+        return;
+    end
+    fatal($sformatf("bench: the last quad of stripe %0d did not come due during the next stripe", previous));
+  endtask
+
   task automatic run_core_reset();
+    int count;
     load_and_commit_idle(uniform_state(1));
     fork
       begin
         send_stripe(quads);
-        send_stripe(5 * width + 17);
-        core_reset_in_traffic(stripe_image[stripes_opened - 1], 5 * width + 17, 20);
+        send_stripe_until_last_out(stripes_opened - 1, count);
+        core_reset_in_traffic(stripe_image[stripes_opened - 1], count, 20);
+        if (out_eos_at_reset !== 1'b1)
+          fail("bench: the first core reset did not meet out_eos at 1");
         @(negedge core_clk);
-        drive_beat(stripe_image[stripes_opened - 1], 5 * width + 38, -1);
+        drive_beat(stripe_image[stripes_opened - 1], count + 21, -1);
         // in_sos in the first cycle after the synchronised release
         while (!stream_stop) begin
           if (reset_target_armed && update_pending) begin
@@ -1584,7 +1866,7 @@
   // in_sos, and negative positions stall s before its last quads. The windows hold the black
   // levels' quad 0, the first sample of B1(0) (cycles 42 to 48 of period 8 by the schedule, less
   // any register of the R1 writer), and quad (0, 0) at the coring stage and the output register
-  // (cycles 72 and 80 of period 10).
+  // (cycles 72 and 81 of period 10, the output register one cycle later than in revision B).
   localparam int BLACK_FIRST = -3;
   localparam int BLACK_LAST = 3;
   localparam int BILATERAL_PERIOD = 8;
@@ -1592,7 +1874,7 @@
   localparam int BILATERAL_LAST = 54;
   localparam int CORING_PERIOD = 10;
   localparam int CORING_FIRST = 69;
-  localparam int CORING_LAST = 83;
+  localparam int CORING_LAST = 84;
 
   // The update is taken about this many core cycles before s ends, so the core sees it in time
   localparam int BOUNDARY_UPDATE_LEAD = 64;
@@ -1766,6 +2048,13 @@
 
     if (test_name == "overlap")
       check_overlap();
+    if (test_name == "identity") begin
+      $display("hand samples: %0d checked", hand_checked);
+      if (hand_checked < HAND_SAMPLES)
+        fail($sformatf("hand samples: %0d of %0d checked", hand_checked, HAND_SAMPLES));
+    end
+    if (test_name == "ring_commit" && retain_boundaries != 2)
+      fail($sformatf("retain boundary: %0d of 2 boundaries checked", retain_boundaries));
 
     // Whole window, the hold after the last in_eos and the last drain too
     whole_per_cycle = (outputs_seen > 0) ?
@@ -1786,6 +2075,8 @@
         real'(window_quads) / real'(window_end - first_out_cycle + 1) : 0.0;
     $display("%0d stripes, %0d output quads, first latency %0d cycles, bound %0d, %0d frozen edges among the output",
              stripes_opened, outputs_seen, latency_first, latency_bound, frozen_at_last_out);
+    $display("latency slack %0d cycles, the least of 12W + 24 less the latency over quads whose flight saw no stall",
+             slack_least);
     $display("input: %0d idle samples, %0d of them inside stripes, %0d beats ignored", idle_total, stall_total,
              ignored_total);
     if (test_name == "workload") begin
@@ -1822,9 +2113,9 @@
       "narrow": watchdog_cycles = 30000;
       "core_reset": watchdog_cycles = 90000;
       "ring_reset": watchdog_cycles = 100000;
-      "ring_commit": watchdog_cycles = 80000;
+      "ring_commit": watchdog_cycles = 150000;
       "ring_reset_sweep": watchdog_cycles = 240000;
-      "identity": watchdog_cycles = 40000;
+      "identity": watchdog_cycles = 80000;
       "random_config": watchdog_cycles = 60000;
       "stall": watchdog_cycles = 120000;
       "overlap": watchdog_cycles = 40000;
