// Own check of the SRAM model against the kit's functional model, and of its faults under March C-
`timescale 1ns / 1ps

module sram_model_tb;

  localparam int UNITS = 5;
  localparam int PARAMETER_INDEX = 9;
  localparam int RANDOM_CYCLES = 5000;
  localparam int BIST_FIRST = 2000;
  localparam int BIST_LAST = 3500;
  localparam int REPORT_LIMIT = 10;

  // Unit 0 is the kit's model, the others the model under test with their macro index
  localparam int UNIT_INDEX [UNITS] = '{-1, PARAMETER_INDEX, 3, 14, -1};
  localparam string UNIT_NAME [UNITS] = '{"kit", "parameter", "level-0 path", "coarse path", "no index"};

  logic        clock = 1'b0;
  logic        main_clock_on = 1'b1;
  logic        bist_clock_on = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [7:0]  addr = '0;
  logic [47:0] din = '0;
  logic [47:0] bm = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [47:0] bist_din = '0;
  logic [47:0] bist_bm = '0;
  wire  [47:0] dout [UNITS];

  // The unused port's clock is held low, so a model on the wrong clock misses every access
  wire a_clk = clock & main_clock_on;
  wire a_bist_clk = clock & bist_clock_on;

  always #5 clock = ~clock;

  // Memories
  `define SRAM_PINS(OUT) \
    .A_CLK(a_clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), \
    .A_DOUT(OUT), .A_BM(bm), .A_BIST_CLK(a_bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), \
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), \
    .A_BIST_BM(bist_bm)

  RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (`SRAM_PINS(dout[0]));

  bnr_sram_model_under_test #(.MACRO_INDEX(PARAMETER_INDEX)) u_model (`SRAM_PINS(dout[1]));

  // Path of a flattened netlist, macro index 3
  bnr_sram_model_under_test \u_level0.g_macro[3].u_macro.u_sram.macro  (`SRAM_PINS(dout[2]));

  // Path of the RTL, macro index 12 + 2
  if (1) begin : u_coarse
    if (1) begin : u_bank
      for (genvar m = 2; m < 3; m++) begin : g_macro
        bnr_sram_model_under_test u_macro (`SRAM_PINS(dout[3]));
      end
    end
  end

  // No level-0 macro 12, so this one counts nothing
  bnr_sram_model_under_test \u_level0.g_macro[12].u_macro.u_sram.macro  (`SRAM_PINS(dout[4]));

  `undef SRAM_PINS

  // Bench state
  bit          four_state;
  bit          fault_given;
  int          fault_macro = -1;
  string       fault_name = "none";
  int          errors = 0;
  bit          on_bist = 1'b0;
  logic [47:0] known [256];
  logic [47:0] known_out = '0;
  bit          expect_valid = 1'b0;
  logic [47:0] expected = '0;
  int          march_flags [UNITS];
  int unsigned accesses = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int          overrides [3] = '{-1, 0, 16};

  // Macro of the fault, the override's when it is 0 to 15
  function automatic int fault_site();
    int override = bnr_sram_model_pkg::fault_macro_override;
    return (override >= 0 && override < 16) ? override : fault_macro;
  endfunction

  function automatic bit faulty(int unit);
    return fault_given && bnr_sram_model_pkg::faults_armed && UNIT_INDEX[unit] == fault_site();
  endfunction

  // Outputs of the last access
  task automatic check_outputs();
    for (int unit = 1; unit < UNITS; unit++) begin
      bit differs;

      differs = four_state ? dout[unit] !== dout[0] : (dout[unit] & known_out) != (dout[0] & known_out);
      if (differs && !faulty(unit)) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("%0d ns: %0s model reads %h, the kit %h (known bits %h)", $time, UNIT_NAME[unit], dout[unit],
                   dout[0], known_out);
      end
    end

    if (expect_valid)
      for (int unit = 0; unit < UNITS; unit++)
        if (dout[unit] !== expected)
          march_flags[unit]++;
  endtask

  // One cycle on the selected port, with junk on the other
  task automatic access(bit enable, bit write, bit read, logic [7:0] address, logic [47:0] data,
                        logic [47:0] mask, bit march_read = 1'b0, logic [47:0] march_value = '0);
    @(negedge clock);
    check_outputs();

    {men, wen, ren, addr} = 11'($urandom);
    din = 48'({$urandom, $urandom});
    bm = 48'({$urandom, $urandom});
    {bist_men, bist_wen, bist_ren, bist_addr} = 11'($urandom);
    bist_din = 48'({$urandom, $urandom});
    bist_bm = 48'({$urandom, $urandom});
    if (on_bist)
      {bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = {enable, write, read, address, data, mask};
    else
      {men, wen, ren, addr, din, bm} = {enable, write, read, address, data, mask};

    if (enable && write)
      known[address] |= mask;
    if (enable && read)
      known_out = known[address];
    if (enable && (write || read))
      accesses++;
    if (enable && write)
      writes++;
    else if (enable && read)
      reads++;
    expect_valid = march_read;
    expected = march_value;
  endtask

  // Port change, with an idle cycle before and after it as the datasheet asks
  task automatic select_port(bit bist);
    access(1'b0, 1'b0, 1'b0, '0, '0, '0);
    @(negedge clock);
    check_outputs();
    {men, bist_men} = '0;
    on_bist = bist;
    bist_en = bist;
    main_clock_on = !bist;
    bist_clock_on = bist;
    access(1'b0, 1'b0, 1'b0, '0, '0, '0);
  endtask

  // Random access
  task automatic random_access();
    int          pick = $urandom_range(99);
    logic [7:0]  address = $urandom_range(3) == 0 ? 8'($urandom) : 8'($urandom_range(23));
    logic [47:0] data = 48'({$urandom, $urandom});
    logic [47:0] mask = 48'({$urandom, $urandom});

    if (pick < 15)
      access(1'b0, 1'($urandom), 1'($urandom), address, data, mask);
    else if (pick < 20)
      access(1'b1, 1'b0, 1'b0, address, data, mask);
    else if (pick < 50)
      access(1'b1, 1'b0, 1'b1, address, data, mask);
    else if (pick < 70)
      access(1'b1, 1'b1, 1'b0, address, data, '1);
    else if (pick < 85)
      access(1'b1, 1'b1, 1'b0, address, data, mask);
    else
      access(1'b1, 1'b1, 1'b1, address, data, pick < 90 ? '1 : mask);
  endtask

  // March C- background
  function automatic logic [47:0] background(bit checkerboard, logic [7:0] address, bit inverted);
    logic [47:0] value = checkerboard ? (address[0] ? {24{2'b10}} : {24{2'b01}}) : '0;
    return inverted ? ~value : value;
  endfunction

  task automatic march_element(bit checkerboard, bit down, bit read_inverted);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address = down ? 8'(255 - step) : 8'(step);

      access(1'b1, 1'b0, 1'b1, address, '0, '0, 1'b1, background(checkerboard, address, read_inverted));
      access(1'b1, 1'b1, 1'b0, address, background(checkerboard, address, !read_inverted), '1);
    end
  endtask

  // March C-, each unit flagged on a failed read
  task automatic march(bit checkerboard, bit expect_fault);
    march_flags = '{default: 0};
    for (int address = 0; address < 256; address++)
      access(1'b1, 1'b1, 1'b0, 8'(address), background(checkerboard, 8'(address), 1'b0), '1);
    march_element(checkerboard, 1'b0, 1'b0);
    march_element(checkerboard, 1'b0, 1'b1);
    march_element(checkerboard, 1'b1, 1'b0);
    march_element(checkerboard, 1'b1, 1'b1);
    for (int address = 0; address < 256; address++)
      access(1'b1, 1'b0, 1'b1, 8'(address), '0, '0, 1'b1, background(checkerboard, 8'(address), 1'b0));
    access(1'b0, 1'b0, 1'b0, '0, '0, '0);

    for (int unit = 0; unit < UNITS; unit++) begin
      bit flag_expected = expect_fault && UNIT_INDEX[unit] == fault_site();

      $display("march %0s, %0s, faults %0s: %0s model %0d failed reads%0s", checkerboard ? "checkerboard" : "solid",
               on_bist ? "BIST port" : "functional port",
               bnr_sram_model_pkg::faults_armed ? $sformatf("armed in macro %0d", fault_site()) : "disarmed",
               UNIT_NAME[unit], march_flags[unit], flag_expected ? ", a fault expected" : "");
      if ((march_flags[unit] != 0) != flag_expected) begin
        errors++;
        $display("march %0s: %0s model %0s", checkerboard ? "checkerboard" : "solid", UNIT_NAME[unit],
                 flag_expected ? "not flagged" : "flagged");
      end
    end
  endtask

  // Solid on the functional port and checkerboard on the BIST port
  task automatic march_both(bit expect_fault);
    march(1'b0, expect_fault);
    select_port(1'b1);
    march(1'b1, expect_fault);
    select_port(1'b0);
  endtask

  initial begin
    logic probe;

    probe = 1'bx;
    four_state = $isunknown(probe);
    fault_given = $value$plusargs("sram_fault=%s", fault_name);
    void'($value$plusargs("sram_fault_macro=%d", fault_macro));
    foreach (known[address])
      known[address] = '0;
    $display("sram model check: %0s simulation, fault %0s in macro %0d", four_state ? "four-state" : "two-state",
             fault_name, fault_macro);

    // Random traffic, faults disarmed
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (cycle == BIST_FIRST)
        select_port(1'b1);
      if (cycle == BIST_LAST)
        select_port(1'b0);
      random_access();
    end
    $display("random traffic: %0d accesses, %0d reads, %0d writes, %0d mismatches", accesses, reads, writes,
             errors);

    // March C- without and with the faults
    march_both(1'b0);
    bnr_sram_model_pkg::faults_armed = 1'b1;
    march_both(fault_given);

    // The override moves the fault to the next unit and to macro 0, which has no unit, and one
    // out of range leaves it where the plusargs put it
    overrides[0] = fault_macro == PARAMETER_INDEX ? UNIT_INDEX[2] :
                   fault_macro == UNIT_INDEX[2] ? UNIT_INDEX[3] : PARAMETER_INDEX;
    foreach (overrides[step]) begin
      bnr_sram_model_pkg::fault_macro_override = overrides[step];
      march_both(fault_given);
    end
    bnr_sram_model_pkg::fault_macro_override = -1;

    // Counters
    for (int macro = 0; macro < 16; macro++) begin
      bit counted;

      counted = 1'b0;
      for (int unit = 1; unit < UNITS; unit++)
        counted |= UNIT_INDEX[unit] == macro;
      if (bnr_sram_model_pkg::accesses[macro] != (counted ? accesses : 0)
          || bnr_sram_model_pkg::reads[macro] != (counted ? reads : 0)
          || bnr_sram_model_pkg::writes[macro] != (counted ? writes : 0)) begin
        errors++;
        $display("counters of macro %0d: %0d accesses, %0d reads, %0d writes, expected %0d, %0d, %0d", macro,
                 bnr_sram_model_pkg::accesses[macro], bnr_sram_model_pkg::reads[macro],
                 bnr_sram_model_pkg::writes[macro], counted ? accesses : 0, counted ? reads : 0,
                 counted ? writes : 0);
      end
    end

    if (errors == 0)
      $display("SRAM MODEL PASS");
    else
      $error("SRAM MODEL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
