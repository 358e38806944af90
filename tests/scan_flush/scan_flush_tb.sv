// Scan flush of the stitched netlist in mode shift
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int ERROR_LIMIT = 20;

  // Tester timing, both clocks in phase
  localparam real PERIOD_NS = 40.0;

  // Runs of 0 and 1 first, then a walking one and a walking zero as long as the longest chain
  localparam int RUN_BITS = 1024;

  logic        tester_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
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
    .core_clk    (tester_clk),
    .core_rst_n  (1'b1),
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
    .ring_clk    (tester_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .ring_busy   (ring_busy),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) tester_clk = ~tester_clk;

  int chain_length [CHAINS];
  int longest;
  int pattern_bits;
  int scan_flops;
  int errors;

  // Run lengths cycle through 1 to 16, each chain from its own phase, so no two chains match
  function automatic logic run_bit(int chain, int index);
    int position;
    int run;
    int value;
    position = 0;
    run = 0;
    value = chain % 2;
    while (position + 1 + ((run + 2 * chain) % 16) <= index) begin
      position += 1 + ((run + 2 * chain) % 16);
      run++;
      value ^= 1;
    end
    return value[0];
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    int walking;
    if (index < RUN_BITS) begin
      return run_bit(chain, index);
    end
    walking = index - RUN_BITS;
    if (walking <= longest) begin
      return walking == 0;
    end
    walking -= longest + 1;
    if (walking <= longest) begin
      return walking != 0;
    end
    return 1'b0;
  endfunction

  initial begin
    int total;
    string name;

    errors = 0;
    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "SCAN FLUSH FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      total += chain_length[chain];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN FLUSH FAIL: no count of scan flops (+scan_flops=N)");
    end
    if (total != scan_flops) begin
      $fatal(1, "SCAN FLUSH FAIL: the chains hold %0d flops, the netlist has %0d", total, scan_flops);
    end
    pattern_bits = RUN_BITS + 2 * (longest + 1);
    $display("scan flush: %0d chains, longest %0d, pattern of %0d bits", CHAINS, longest, pattern_bits);

    // scan_in changes and scan_out is strobed at the falling edge, away from the shifting edge.
    // Before rising edge m, scan_out shows the bit that entered at edge m - length.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - chain_length[chain];
        if (index >= 0 && index < pattern_bits) begin
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("chain %0d: bit %0d of the pattern read %b after %0d shifts, expected %b",
                       chain, index, scan_out[chain], chain_length[chain], pattern_bit(chain, index));
            end
          end
        end
        scan_in[chain] = cycle < pattern_bits ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // scan_out at 0 in mode func
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (4) begin
      @(negedge tester_clk);
      if (scan_out !== 8'd0) begin
        errors++;
        $display("scan_out is %b with scan_mode at 0", scan_out);
      end
    end

    $display("scan flush: %0d shifts of %0d chains, %0d mismatches", longest + pattern_bits, CHAINS, errors);
    if (errors != 0) begin
      $fatal(1, "SCAN FLUSH FAIL");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
