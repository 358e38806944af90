// Four-state reset check of the control outputs, from an all-X start
`timescale 1ns / 1ps

// Latency past 10W of the product under check (the interface's section Stream out): 81 cycles,
// and 82 in revision R and the products built on it
`ifndef PRODUCT_LATENCY_PAST_10W
`define PRODUCT_LATENCY_PAST_10W 81
`endif

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 7.575;
  localparam real RING_PERIOD_NS = 40.0;

  // The interface gives the reset values as held while a domain is in reset, so each output
  // is checked from its domain's first assertion on, with no settling cycles
  localparam int CORE_KNOWN_CYCLES = 0;
  localparam int RING_KNOWN_CYCLES = 0;

  // Smallest stripe
  localparam int WIDTH = 128;
  localparam int HEIGHT = 16;
  localparam int QUADS = WIDTH * HEIGHT;
  localparam int LATENCY = 10 * WIDTH + `PRODUCT_LATENCY_PAST_10W;

  // A stripe followed by a pause waits 128 idle cycles for the next in_sos before it drains
  localparam int GAP_HOLD = 128;

  // Resets and waits, in cycles of their clock
  localparam int RESET_CORE_CYCLES = 40;
  localparam int RESET_RING_CYCLES = 4;
  localparam int BUSY_FALL_RING_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 200_000.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        in_valid = 1'b0;
  logic [47:0] in_quad = '0;
  logic        in_sol = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_sos = 1'b0;
  logic        in_eos = 1'b0;
  logic        out_valid;
  logic [47:0] out_quad;
  logic        out_sol;
  logic        out_eol;
  logic        out_sos;
  logic        out_eos;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'bx;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        ring_busy;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
`ifdef MBIST_PORTS
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
`endif

  bnr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_quad     (in_quad),
    .in_sol      (in_sol),
    .in_eol      (in_eol),
    .in_sos      (in_sos),
    .in_eos      (in_eos),
    .out_valid   (out_valid),
    .out_quad    (out_quad),
    .out_sol     (out_sol),
    .out_eol     (out_eol),
    .out_sos     (out_sos),
    .out_eos     (out_eos),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .ring_busy   (ring_busy),
`ifdef MBIST_PORTS
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
`endif
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, the ring's out of phase with the core's
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD_NS / 7.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Checks of each domain start once its reset has asserted and the stated cycles have passed
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int errors = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  int valid_quads = 0;
  int quads_looked_at = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic check_core(string when);
    if ($isunknown({out_valid, out_sos, out_eos, out_sol, out_eol})) begin
      fail($sformatf("%s: out_valid %b, out_sos %b, out_eos %b, out_sol %b, out_eol %b",
                     when, out_valid, out_sos, out_eos, out_sol, out_eol));
    end else if (core_rst_n === 1'b0 && {out_valid, out_sos, out_eos, out_sol, out_eol} != 5'b0) begin
      fail($sformatf("%s: out_valid or a marker is 1 in core reset", when));
    end
    if (out_valid === 1'b1) begin
      quads_looked_at++;
      if ($isunknown(out_quad)) begin
        fail($sformatf("%s: out_quad %h with out_valid at 1", when, out_quad));
      end
    end
    if (scan_out !== 8'd0) begin
      fail($sformatf("%s: scan_out %b in mode func", when, scan_out));
    end
`ifdef MBIST_PORTS
    if ($isunknown({mbist_done, mbist_fail})) begin
      fail($sformatf("%s: mbist_done %b, mbist_fail %b", when, mbist_done, mbist_fail));
    end else if (core_rst_n === 1'b0 && {mbist_done, mbist_fail} != 2'b0) begin
      fail($sformatf("%s: mbist_done or mbist_fail is 1 in core reset", when));
    end
`endif
  endtask

  task automatic check_ring(string when);
    if ($isunknown(ring_busy)) begin
      fail($sformatf("%s: ring_busy %b", when, ring_busy));
    end else if (ring_rst_n === 1'b0 && ring_busy != 1'b1) begin
      fail($sformatf("%s: ring_busy 0 in ring reset", when));
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      check_core($sformatf("core cycle %0d", core_cycle));
    end
    if (out_valid === 1'b1) begin
      valid_quads++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check_ring($sformatf("ring cycle %0d", ring_cycle));
    end
  end

  // Assertion of each reset, then its release, each away from both clock edges
  task automatic assert_resets(logic core, logic ring);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      if (core) begin
        repeat (CORE_KNOWN_CYCLES) @(posedge core_clk);
        #1;
        core_checked = 1'b1;
        check_core("core reset asserted");
      end
      if (ring) begin
        repeat (RING_KNOWN_CYCLES) @(posedge ring_clk);
        #1;
        ring_checked = 1'b1;
        check_ring("ring reset asserted");
      end
    join
  endtask

  task automatic release_core();
    repeat (RESET_CORE_CYCLES) @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring();
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  // ring_busy falls once the release has passed the synchroniser
  task automatic wait_ring_ready(string phase);
    int waited;
    waited = 0;
    while (ring_busy !== 1'b0 && waited < BUSY_FALL_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_busy !== 1'b0) begin
      fail($sformatf("%s: ring_busy still %b %0d ring cycles after the release", phase, ring_busy, waited));
    end
  endtask

  // One stripe in raster order, one quad a cycle
  task automatic send_stripe(int stripe);
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(negedge core_clk);
        in_valid = 1'b1;
        in_quad = {4{12'(stripe * 997 + row * 131 + column * 7)}};
        in_sol = column == 0;
        in_eol = column == WIDTH - 1;
        in_sos = row == 0 && column == 0;
        in_eos = row == HEIGHT - 1 && column == WIDTH - 1;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_sol = 1'b0;
    in_eol = 1'b0;
    in_sos = 1'b0;
    in_eos = 1'b0;
  endtask

  // A pause follows, so the stripe leaves within LATENCY + GAP_HOLD cycles
  task automatic stripe_through(int stripe, string phase);
    int quads_before;
    quads_before = valid_quads;
    send_stripe(stripe);
    repeat (LATENCY + GAP_HOLD + 16) @(negedge core_clk);
    if (valid_quads - quads_before != QUADS) begin
      fail($sformatf("%s: stripe %0d gave %0d output quads, expected %0d", phase, stripe,
                     valid_quads - quads_before, QUADS));
    end
  endtask

  task automatic ring_edge_inputs(logic shift, logic update, logic data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "RESET CHECK FAIL: watchdog at %0.1f ns", $realtime);
  end

  initial begin
    // Both resets together from the all-X start, before the first clock edge. The ports start
    // undriven, and the design's assertions take a reset at X as released, so they come first.
    #1.3;
    assert_resets(1'b1, 1'b1);
    fork
      release_core();
      release_ring();
    join
    wait_ring_ready("both resets");
    repeat (4) @(negedge core_clk);
    stripe_through(1, "both resets");
    $display("both resets: checked through core cycle %0d, ring cycle %0d, %0d errors", core_cycle,
             ring_cycle, errors);

    // Core reset alone, in the middle of a stripe, with quads leaving
    fork
      send_stripe(2);
      begin
        repeat (LATENCY + QUADS / 4) @(negedge core_clk);
        #2.1;
        assert_resets(1'b1, 1'b0);
        release_core();
      end
    join
    repeat (LATENCY + GAP_HOLD + 16) @(negedge core_clk);
    stripe_through(3, "core reset");
    $display("core reset: checked through core cycle %0d, ring cycle %0d, %0d errors", core_cycle,
             ring_cycle, errors);

    // Ring reset alone, with an update pending while a stripe is in flight
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ring_edge_inputs(1'b1, 1'b0, 1'b1);
    end
    ring_edge_inputs(1'b0, 1'b0, 1'b0);
    fork
      stripe_through(4, "ring reset");
      begin
        repeat (QUADS / 4) @(negedge core_clk);
        ring_edge_inputs(1'b0, 1'b1, 1'b0);
        ring_edge_inputs(1'b0, 1'b0, 1'b0);
        if (ring_busy !== 1'b1) begin
          fail("ring reset: no update pending before the ring reset");
        end
        repeat (2) @(negedge ring_clk);
        #3.7;
        assert_resets(1'b0, 1'b1);
        release_ring();
        wait_ring_ready("ring reset");
      end
    join
    $display("ring reset: checked through core cycle %0d, ring cycle %0d, %0d errors", core_cycle,
             ring_cycle, errors);

    $display("reset check: outputs known from %0d core and %0d ring cycles after each assertion",
             CORE_KNOWN_CYCLES, RING_KNOWN_CYCLES);
    $display("reset check: %0d core cycles, %0d ring cycles, %0d output quads looked at, %0d errors",
             core_cycle, ring_cycle, quads_looked_at, errors);
    if (errors != 0) begin
      $fatal(1, "RESET CHECK FAIL");
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
