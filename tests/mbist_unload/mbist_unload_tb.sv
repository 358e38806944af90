// Memory self-test of the routed netlist with a planted macro fault, then an unload of the
// fail flags by a scan shift, as a tester diagnoses a failing part
`timescale 1ns / 1ps

module mbist_unload_tb;

  localparam int CHAINS = 8;
  localparam int MACROS = 16;
  localparam real CORE_PERIOD_NS = 7.30;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int TEST_CYCLES = 5129;
  localparam int RESET_CYCLES = 20;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [47:0] out_quad;
  logic        out_sol;
  logic        out_eol;
  logic        out_sos;
  logic        out_eos;
  logic        ring_out;
  logic        ring_busy;

  bnr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (1'b0),
    .in_quad     (48'd0),
    .in_sol      (1'b0),
    .in_eol      (1'b0),
    .in_sos      (1'b0),
    .in_eos      (1'b0),
    .out_valid   (out_valid),
    .out_quad    (out_quad),
    .out_sol     (out_sol),
    .out_eol     (out_eol),
    .out_sos     (out_sos),
    .out_eos     (out_eos),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .ring_busy   (ring_busy),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  int chain_length [CHAINS];
  int flag_chain [MACROS];
  int flag_position [MACROS];
  int faulty_macro;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    string name;
    string place;
    int waited;
    int longest;
    logic [MACROS-1:0] flags;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain])) begin
        $fatal(1, "MBIST UNLOAD FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      name = $sformatf("flag%0d=%%s", macro);
      if (!$value$plusargs(name, place) || $sscanf(place, "%d:%d", flag_chain[macro], flag_position[macro]) != 2) begin
        $fatal(1, "MBIST UNLOAD FAIL: no place for flag %0d (+flag%0d=CHAIN:POSITION)", macro, macro);
      end
    end
    if (!$value$plusargs("sram_fault_macro=%d", faulty_macro)) begin
      faulty_macro = -1;
    end

    // The fault acts from the start, since nothing before the test uses the macros
    bnr_sram_model_pkg::faults_armed = 1'b1;

    // Resets, then the test in func
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    mbist_start = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < TEST_CYCLES + 10) begin
      @(negedge core_clk);
      waited++;
    end
    $display("mbist unload: mbist_done after %0d cycles, mbist_fail %b, fault in macro %0d", waited, mbist_fail,
             faulty_macro);
    if (waited != TEST_CYCLES) begin
      fail($sformatf("mbist_done came after %0d cycles, not %0d", waited, TEST_CYCLES));
    end
    if (mbist_fail !== (faulty_macro >= 0)) begin
      fail($sformatf("mbist_fail %b with the fault in macro %0d", mbist_fail, faulty_macro));
    end

    // Unload: scan_out shows the last flop of each chain, and every shift the one before it
    scan_mode = 1'b1;
    scan_en = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    flags = 'x;
    for (int shift = 0; shift < longest; shift++) begin
      #1;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (chain_length[flag_chain[macro]] - 1 - flag_position[macro] == shift) begin
          flags[macro] = scan_out[flag_chain[macro]];
        end
      end
      @(negedge core_clk);
    end
    $display("mbist unload: flags of macros 15 to 0: %b", flags);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (flags[macro] !== (macro == faulty_macro)) begin
        fail($sformatf("flag of macro %0d unloaded as %b", macro, flags[macro]));
      end
    end

    if (errors != 0) begin
      $fatal(1, "MBIST UNLOAD FAIL");
    end
    $display("MBIST UNLOAD PASS");
    $finish;
  end

endmodule
