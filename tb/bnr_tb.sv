// Self-checking top-level testbench of the noise reducer
`timescale 1ns / 1ps

module bnr_tb;

  // Case stores
  localparam logic [31:0] CASE_MAGIC = 32'hB7A5_0001;
  localparam logic [31:0] FRAME_MAGIC = 32'hB7A5_0002;
  localparam logic [47:0] SENTINEL_QUAD = 48'hE0F0_E0F0_E0F0;
  localparam logic [31:0] SENTINEL_WORD = 32'hE0F0_E0F0;
  localparam logic [3:0]  SENTINEL_BIT = 4'hE;
  localparam int INPUT_WORDS = 65536;
  localparam int EXPECTED_WORDS = 65536;
  localparam int COMBO_WORDS = 64;
  localparam int RING_WORDS = 16384;
  localparam int STRIPES = 256;
  localparam int SCOREBOARD_DEPTH = 4096;
  localparam int ERROR_LIMIT = 20;

  // Schedule constants of the specification (Schedule, Idle cycles and Latency)
  localparam int GAP_HOLD = 128;
  localparam int LATENCY_ROWS = 10;
  localparam int LATENCY_CYCLES = 81;
  localparam int HISTORY = 65536;

  // Ring timing
  localparam real RING_PERIOD_NS = 40.0;
  localparam int REQUEST_SEEN_CYCLES = 8;

  // The specification gives no number for the return handshake, so ring_busy may take two
  // synchronisers and both request and acknowledge edges, with margin, after the last copy.
  localparam int BUSY_FALL_RING_CYCLES = 16;

  // A ring reset release passes two synchroniser flops, and we allow two ring cycles more
  localparam int RING_RELEASE_RING_CYCLES = 4;

  // Outcome patterns of a commit, bit 0 set when the black levels switched, bit 1 the bilateral
  // and bit 2 the coring
  localparam logic [7:0] ALL_OLD = 8'h01;
  localparam logic [7:0] ALL_NEW = 8'h80;
  localparam logic [7:0] IN_ORDER = 8'h8B;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_ZERO = 1;
  localparam int CHECK_STATE = 2;
  localparam int CHECK_TAIL = 3;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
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
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        ring_busy;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  real core_period_ns = 7.575;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core's phase, so the two drift through every alignment
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == ERROR_LIMIT)
      $fatal(1, "BENCH FAIL: stopped after %0d errors", errors);
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $fatal(1, "BENCH FAIL: %0d errors", errors);
  endfunction

  // Garbage for idle and ignored beats
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  function automatic logic [47:0] noise_quad();
    logic [63:0] value;
    value = noise();
    return value[47:0];
  endfunction

  function automatic logic noise_bit();
    logic [63:0] value;
    value = noise();
    return value[0];
  endfunction

  // Case files
  string test_name;
  string case_folder;
  int    seed = 1;
  logic [31:0] params [0:15];
  logic [47:0] input_store [0:INPUT_WORDS-1];
  logic [47:0] expected_store [0:EXPECTED_WORDS-1];
  logic [31:0] combo_store [0:COMBO_WORDS-1];
  logic [3:0]  ring_store [0:RING_WORDS-1];

  // Two stripes of one frame, the second overlap_offset quads to the right of the first
  logic [31:0] frame_params [0:7];
  logic [47:0] overlap_store [0:EXPECTED_WORDS-1];
  int overlap_offset;
  int overlap_left;
  int overlap_right;

  int segments;
  int ring_length;
  int width;
  int height;
  int image_count;
  int set_count;
  int combo_count;
  int black_bits;
  int bilateral_bits;
  int coring_bits;
  int quads;
  int latency_bound;
  int latency_base;
  int watchdog_cycles = 0;

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test= given");
    case_folder = {"tests/cases/", test_name};
    if (test_name == "random_config") begin
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      case_folder = $sformatf("%s_%0d", case_folder, seed);
    end
    // A missing or stale file leaves the header or a sentinel unmatched
    params[0] = '0;
    $readmemh({case_folder, "/params.hex"}, params);
    if (params[0] !== CASE_MAGIC)
      fatal($sformatf("%s/params.hex is missing or stale; run model/make_cases.py", case_folder));

    segments = params[1];
    ring_length = params[2];
    width = params[3];
    height = params[4];
    image_count = params[5];
    set_count = params[6];
    combo_count = params[7];
    black_bits = params[8];
    bilateral_bits = params[9];
    coring_bits = params[10];
    quads = params[11];
    latency_bound = 12 * width + 24;
    latency_base = LATENCY_ROWS * width + LATENCY_CYCLES;

    if (quads != width * height || ring_length != black_bits + bilateral_bits + coring_bits)
      fatal("case sizes disagree");
    if (image_count * quads >= INPUT_WORDS || combo_count * quads >= EXPECTED_WORDS ||
        combo_count >= COMBO_WORDS || set_count * ring_length >= RING_WORDS)
      fatal("case too large for the bench's stores");
    if (width % 4 != 0 || width < 128 || width > 256 || height % 4 != 0 || height < 16)
      fatal($sformatf("stripe %0d x %0d is outside the specified sizes", width, height));

    input_store[image_count * quads] = '0;
    expected_store[combo_count * quads] = '0;
    combo_store[combo_count] = '0;
    ring_store[set_count * ring_length] = '0;
    $readmemh({case_folder, "/input.hex"}, input_store);
    $readmemh({case_folder, "/expected.hex"}, expected_store);
    $readmemh({case_folder, "/combos.hex"}, combo_store);
    $readmemh({case_folder, "/ring.hex"}, ring_store);
    if (input_store[image_count * quads] !== SENTINEL_QUAD ||
        expected_store[combo_count * quads] !== SENTINEL_QUAD ||
        combo_store[combo_count] !== SENTINEL_WORD ||
        ring_store[set_count * ring_length] !== SENTINEL_BIT)
      fatal($sformatf("case files in %s do not match params.hex", case_folder));

    if (test_name == "overlap")
      load_frame();

    $display("test %s, cases %s: W %0d, H %0d, NOISE_SEGMENTS %0d, ring %0d bits, latency bound %0d cycles",
             test_name, case_folder, width, height, segments, ring_length, latency_bound);
  endtask

  task automatic load_frame();
    frame_params[0] = '0;
    frame_params[4] = '0;
    $readmemh({case_folder, "/frame.hex"}, frame_params);
    if (frame_params[0] !== FRAME_MAGIC || frame_params[4] !== SENTINEL_WORD)
      fatal($sformatf("%s/frame.hex is missing or stale; run model/make_cases.py", case_folder));
    overlap_offset = frame_params[1];
    overlap_left = frame_params[2];
    overlap_right = frame_params[3];
    if (2 * quads > EXPECTED_WORDS)
      fatal("case too large for the bench's overlap store");
    if (image_count < 2 || overlap_offset % 4 != 0 || overlap_offset + overlap_left > width - 1 - overlap_right)
      fatal($sformatf("frame.hex: offset %0d with margins %0d and %0d leaves no overlap to compare",
                      overlap_offset, overlap_left, overlap_right));

    // The two input stripes must be cut from one frame
    for (int index = 0; index < quads; index++)
      if (index % width >= overlap_offset &&
          input_store[index] !== input_store[quads + index - overlap_offset])
        fatal($sformatf("input stripes disagree at row %0d column %0d of the overlap",
                        index / width, index % width));
  endtask

  function automatic int expected_offset(input int image, input logic [11:0] state);
    for (int index = 0; index < combo_count; index++)
      if (combo_store[index] == {image[19:0], state})
        return index * quads;
    return -1;
  endfunction

  // Settings states hold one set index per unit (black levels, bilateral, coring)
  function automatic logic [11:0] uniform_state(input int set_index);
    return {set_index[3:0], set_index[3:0], set_index[3:0]};
  endfunction

  function automatic logic [11:0] pattern_state(input int pattern, input logic [11:0] base,
                                                input logic [11:0] switched);
    logic [11:0] state;
    state[11:8] = pattern[0] ? switched[11:8] : base[11:8];
    state[7:4] = pattern[1] ? switched[7:4] : base[7:4];
    state[3:0] = pattern[2] ? switched[3:0] : base[3:0];
    return state;
  endfunction

  function automatic logic ring_bit(input logic [11:0] state, input int position);
    int set_index;
    if (position < black_bits)
      set_index = state[11:8];
    else if (position < black_bits + bilateral_bits)
      set_index = state[7:4];
    else
      set_index = state[3:0];
    return ring_store[set_index * ring_length + position][0];
  endfunction

  // Stripe records
  int          stripes_opened = 0;
  int          stripe_image [STRIPES];
  int          stripe_start [STRIPES];
  bit          stripe_inherit [STRIPES];
  logic [11:0] stripe_base [STRIPES];
  logic [11:0] stripe_switched [STRIPES];
  logic [7:0]  stripe_alive [STRIPES];
  bit          stripe_cut [STRIPES];
  bit          stripe_resolved [STRIPES];
  logic [11:0] stripe_state [STRIPES];
  int          stripe_outputs [STRIPES];
  int          stripe_first_out [STRIPES];
  int          stripe_first_out_ring [STRIPES];
  int          stripe_last_out [STRIPES];
  int          stripe_outputs_through [STRIPES];
  bit          stripe_followed [STRIPES];
  int          candidate_offset [STRIPES][8];

  // Settings expected for the next stripe
  bit          next_explicit = 1'b1;
  logic [11:0] next_base = '0;
  bit          update_pending = 1'b0;
  logic [7:0]  pending_mask = ALL_NEW;
  logic [11:0] pending_switched = '0;
  int          update_cycle = -1000000;
  int          commit_target = -1;
  bit          request_outstanding = 1'b0;

  function automatic int open_stripe();
    int stripe;
    stripe = stripes_opened;
    if (stripe >= STRIPES)
      fatal("too many stripes");
    stripes_opened++;
    stripe_image[stripe] = stripe % image_count;
    stripe_start[stripe] = core_cycle;
    stripe_inherit[stripe] = !next_explicit;
    stripe_base[stripe] = next_base;
    next_explicit = 1'b0;
    stripe_cut[stripe] = 1'b0;
    stripe_resolved[stripe] = 1'b0;
    stripe_outputs[stripe] = 0;
    stripe_first_out[stripe] = -1;
    stripe_first_out_ring[stripe] = -1;
    stripe_last_out[stripe] = -1;
    stripe_outputs_through[stripe] = 0;
    stripe_followed[stripe] = 1'b0;
    if (update_pending) begin
      if (core_cycle + 1 - update_cycle <= REQUEST_SEEN_CYCLES)
        fail($sformatf("bench: stripe %0d starts too close to the update", stripe));
      stripe_alive[stripe] = pending_mask;
      stripe_switched[stripe] = pending_switched;
      update_pending = 1'b0;
      commit_target = stripe;
    end else begin
      stripe_alive[stripe] = ALL_OLD;
      stripe_switched[stripe] = '0;
    end
    return stripe;
  endfunction

  function automatic void prepare_candidates(input int stripe);
    logic [11:0] base;
    logic [11:0] state;
    if (stripe_inherit[stripe]) begin
      if (stripe == 0 || !stripe_resolved[stripe - 1]) begin
        fail($sformatf("stripe %0d: settings of stripe %0d unknown", stripe, stripe - 1));
        base = '0;
      end else begin
        base = stripe_state[stripe - 1];
      end
    end else begin
      base = stripe_base[stripe];
    end
    stripe_base[stripe] = base;
    for (int pattern = 0; pattern < 8; pattern++) begin
      candidate_offset[stripe][pattern] = -1;
      if (stripe_alive[stripe][pattern]) begin
        state = pattern_state(pattern, base, stripe_switched[stripe]);
        candidate_offset[stripe][pattern] = expected_offset(stripe_image[stripe], state);
        if (candidate_offset[stripe][pattern] < 0)
          fatal($sformatf("no expected stripe for image %0d, settings %03h", stripe_image[stripe], state));
      end
    end
  endfunction

  // True when every outcome still allowed gives the same settings
  function automatic bit stripe_settled(input int stripe, output logic [11:0] state);
    bit found;
    logic [11:0] candidate;
    found = 1'b0;
    state = '0;
    if (stripe >= stripes_opened || stripe_outputs[stripe] == 0)
      return 1'b0;
    for (int pattern = 0; pattern < 8; pattern++) begin
      if (stripe_alive[stripe][pattern]) begin
        candidate = pattern_state(pattern, stripe_base[stripe], stripe_switched[stripe]);
        if (found && candidate != state)
          return 1'b0;
        found = 1'b1;
        state = candidate;
      end
    end
    return found;
  endfunction

  // Scoreboard of accepted quads, in input order
  int sb_stripe [SCOREBOARD_DEPTH];
  int sb_index [SCOREBOARD_DEPTH];
  int sb_time [SCOREBOARD_DEPTH];
  int sb_head = 0;
  int sb_tail = 0;
  int sb_late_reported = -1;

  function automatic void scoreboard_push(input int stripe, input int index);
    if (sb_tail - sb_head >= SCOREBOARD_DEPTH)
      fatal("scoreboard overflow");
    sb_stripe[sb_tail % SCOREBOARD_DEPTH] = stripe;
    sb_index[sb_tail % SCOREBOARD_DEPTH] = index;
    sb_time[sb_tail % SCOREBOARD_DEPTH] = core_cycle;
    sb_tail++;
  endfunction

  // Input model. At each rising edge it judges the sample that the input register takes, from
  // the port alone: a quad of an accepted stripe, an idle sample, or an ignored beat. The driver
  // states what it meant each beat to be, and a beat the model judges otherwise stops the run.
  int beat_stripe = -1;
  int beat_index = 0;
  bit model_receiving = 1'b0;
  bit model_in_flight = 1'b0;
  int model_count = 0;
  int model_after_eos = 0;
  int model_reset_tail = 0;
  int model_stripe = -1;

  // Idle samples before each cycle's sample, all and those inside a stripe
  int idle_total = 0;
  int stall_total = 0;
  int ignored_total = 0;
  int idle_before [HISTORY];
  int stall_before [HISTORY];

  // The edge into cycle k is frozen when the sample of cycle k - 2 is idle
  function automatic bit edge_frozen(input int cycle);
    if (cycle < 2)
      return 1'b0;
    return idle_before[(cycle - 1) % HISTORY] != idle_before[(cycle - 2) % HISTORY];
  endfunction

  // Frozen edges strictly between the input edge of the quad driven in cycle start and the
  // output edge of a quad seen in cycle finish, that is the idle samples of start .. finish - 2
  function automatic int frozen_between(input int start, input int finish);
    return idle_before[(finish - 1) % HISTORY] - idle_before[start % HISTORY];
  endfunction

  function automatic int advancing_since(input int start);
    return core_cycle - start - frozen_between(start, core_cycle);
  endfunction

  function automatic int stalls_between(input int start, input int finish);
    return stall_before[(finish - 1) % HISTORY] - stall_before[start % HISTORY];
  endfunction

  always @(posedge core_clk) begin : input_model
    bit accepted;
    bit followed;
    bit idle;
    bit stall;
    int after;
    accepted = 1'b0;
    followed = 1'b0;
    idle = 1'b0;
    stall = 1'b0;
    idle_before[core_cycle % HISTORY] = idle_total;
    stall_before[core_cycle % HISTORY] = stall_total;

    // The core leaves reset two edges after core_rst_n rises
    if (core_rst_n !== 1'b1 || model_reset_tail > 0) begin
      model_reset_tail = (core_rst_n !== 1'b1) ? 2 : model_reset_tail - 1;
      model_receiving = 1'b0;
      model_in_flight = 1'b0;
    end else if (model_receiving) begin
      if (in_valid === 1'b1) begin
        accepted = 1'b1;
        model_count++;
        if (in_eos === 1'b1 && (model_count - 1) % width == width - 1) begin
          model_receiving = 1'b0;
          model_after_eos = 0;
        end
      end else begin
        idle = 1'b1;
        stall = 1'b1;
      end
    end else begin
      // After in_eos, GAP_HOLD idle samples, then periods of W until the block is idle
      after = model_after_eos + 1;
      if (in_valid === 1'b1 && in_sos === 1'b1 &&
          (!model_in_flight || after <= GAP_HOLD + 1 || (after - GAP_HOLD - 1) % width == 0)) begin
        accepted = 1'b1;
        followed = model_in_flight && after <= GAP_HOLD + 1;
        model_receiving = 1'b1;
        model_in_flight = 1'b1;
        model_count = 1;
      end else if (model_in_flight) begin
        idle = (after <= GAP_HOLD);
        model_after_eos = after;
        if (after >= 11 * width + GAP_HOLD + 1)
          model_in_flight = 1'b0;
      end
    end

    if (accepted) begin
      if (beat_stripe < 0 || beat_index != model_count - 1)
        fatal($sformatf("bench: the specification accepts this beat as quad %0d, the stimulus meant stripe %0d quad %0d",
                        model_count - 1, beat_stripe, beat_index));
      scoreboard_push(beat_stripe, beat_index);
      if (followed && model_stripe >= 0)
        stripe_followed[model_stripe] = 1'b1;
      if (model_count == 1)
        model_stripe = beat_stripe;
    end else if (in_valid === 1'b1) begin
      if (beat_stripe >= 0)
        fatal($sformatf("bench: the specification ignores stripe %0d quad %0d of the stimulus", beat_stripe,
                        beat_index));
      ignored_total++;
    end
    if (idle)
      idle_total++;
    if (stall)
      stall_total++;
  end

  // Output checker
  bit  checking = 1'b0;
  int  outputs_seen = 0;
  int  first_out_cycle = -1;
  int  last_out_cycle = -1;
  int  latency_first = -1;
  int  slack_least = 1 << 30;
  int  frozen_seen = 0;
  int  frozen_at_last_out = 0;
  real last_out_ns = 0.0;

  function automatic void check_output();
    int stripe;
    int index;
    int latency;
    int expected_latency;
    int stalls;
    int row;
    int column;
    logic [7:0] alive_before;
    logic [47:0] expected;
    logic [11:0] state;

    if (sb_head == sb_tail) begin
      fail($sformatf("output quad %012h while none is expected", out_quad));
      return;
    end
    stripe = sb_stripe[sb_head % SCOREBOARD_DEPTH];
    index = sb_index[sb_head % SCOREBOARD_DEPTH];
    latency = core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH];
    expected_latency = latency_base + frozen_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle);
    stalls = stalls_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle);
    sb_head++;
    row = index / width;
    column = index % width;

    // Latency by the frozen edges of the flight, and the bound where no stripe stalled
    assert (latency == expected_latency)
      else fail($sformatf("stripe %0d row %0d column %0d: latency %0d cycles, expected 10W + 81 + %0d frozen edges = %0d",
                          stripe, row, column, latency, expected_latency - latency_base, expected_latency));
    if (stalls == 0) begin
      assert (latency <= latency_bound)
        else fail($sformatf("stripe %0d row %0d column %0d: latency %0d cycles exceeds 12W + 24 = %0d",
                            stripe, row, column, latency, latency_bound));
      if (latency_bound - latency < slack_least)
        slack_least = latency_bound - latency;
    end
    if (latency_first < 0)
      latency_first = latency;

    // Markers
    assert (out_sol === (column == 0) && out_eol === (column == width - 1) &&
            out_sos === (index == 0) && out_eos === (index == quads - 1))
      else fail($sformatf("stripe %0d row %0d column %0d: markers sol %b eol %b sos %b eos %b",
                          stripe, row, column, out_sol, out_eol, out_sos, out_eos));

    // Data against every outcome still allowed
    if (stripe_outputs[stripe] == 0) begin
      prepare_candidates(stripe);
      stripe_first_out[stripe] = core_cycle;
      stripe_first_out_ring[stripe] = ring_cycle;
    end
    if (stripe_outputs[stripe] != index)
      fail($sformatf("stripe %0d: quad %0d checked out of order", stripe, index));
    stripe_outputs[stripe]++;
    alive_before = stripe_alive[stripe];
    for (int pattern = 0; pattern < 8; pattern++)
      if (stripe_alive[stripe][pattern] && expected_store[candidate_offset[stripe][pattern] + index] !== out_quad)
        stripe_alive[stripe][pattern] = 1'b0;
    if (stripe_alive[stripe] == '0) begin
      for (int pattern = 7; pattern >= 0; pattern--)
        if (alive_before[pattern]) begin
          expected = expected_store[candidate_offset[stripe][pattern] + index];
          state = pattern_state(pattern, stripe_base[stripe], stripe_switched[stripe]);
        end
      fail($sformatf("stripe %0d row %0d column %0d: expected %012h (settings %03h), got %012h",
                     stripe, row, column, expected, state, out_quad));
      stripe_alive[stripe] = alive_before;
    end
    if (index == quads - 1) begin
      if (!stripe_settled(stripe, state))
        fail($sformatf("stripe %0d: output fits more than one settings outcome", stripe));
      stripe_state[stripe] = state;
      stripe_resolved[stripe] = 1'b1;
    end

    // Throughput
    if (first_out_cycle < 0) begin
      first_out_cycle = core_cycle;
    end
    last_out_cycle = core_cycle;
    last_out_ns = $realtime;
    frozen_at_last_out = frozen_seen;
    outputs_seen++;
    if (index == quads - 1) begin
      stripe_last_out[stripe] = core_cycle;
      stripe_outputs_through[stripe] = outputs_seen;
    end

    if (test_name == "overlap" && stripe < 2)
      overlap_store[stripe * quads + index] = out_quad;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      assert (scan_out === 8'h00)
        else fail($sformatf("scan_out %02h in functional mode", scan_out));
      assert (!$isunknown(out_valid) && !$isunknown(ring_busy))
        else fail("out_valid or ring_busy unknown after reset");
      // Nothing leaves in the cycle after a frozen edge
      if (edge_frozen(core_cycle)) begin
        assert (out_valid === 1'b0 && {out_sol, out_eol, out_sos, out_eos} === 4'b0000)
          else fail($sformatf("out_valid %b, markers sol %b eol %b sos %b eos %b in the cycle after a frozen edge",
                              out_valid, out_sol, out_eol, out_sos, out_eos));
        if (first_out_cycle >= 0)
          frozen_seen++;
      end
      if (out_valid === 1'b1) begin
        assert (!$isunknown({out_quad, out_sol, out_eol, out_sos, out_eos}))
          else fail("output quad or markers unknown while out_valid");
        check_output();
      end

      // The oldest quad in flight must leave in the cycle the latency rule gives
      if (sb_head != sb_tail && sb_late_reported != sb_head) begin
        if (core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH] >=
            latency_base + frozen_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle)) begin
          sb_late_reported = sb_head;
          fail($sformatf("stripe %0d quad %0d not out %0d cycles after entering, 10W + 81 + %0d frozen edges",
                         sb_stripe[sb_head % SCOREBOARD_DEPTH], sb_index[sb_head % SCOREBOARD_DEPTH],
                         core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH],
                         frozen_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle)));
        end else if (core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH] > latency_bound &&
                     stalls_between(sb_time[sb_head % SCOREBOARD_DEPTH], core_cycle) == 0) begin
          sb_late_reported = sb_head;
          fail($sformatf("stripe %0d quad %0d not out within 12W + 24 = %0d cycles",
                         sb_stripe[sb_head % SCOREBOARD_DEPTH], sb_index[sb_head % SCOREBOARD_DEPTH],
                         latency_bound));
        end
      end
      if (sb_head != sb_tail && core_cycle - sb_time[sb_head % SCOREBOARD_DEPTH] >= HISTORY - 2)
        fatal("a quad in flight outlasts the bench's history of idle samples");
    end
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles)
      fatal($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  // Input stream, driven at the falling edge
  int stream_stripe = -1;
  int stream_index = 0;
  bit stream_stop = 1'b0;
  int traffic_start_cycle = -1;
  real traffic_start_ns = 0.0;

  task automatic drive_beat(input int image, input int index, input int stripe);
    int column;
    column = index % width;
    in_valid = 1'b1;
    in_quad = input_store[image * quads + index];
    in_sol = (column == 0);
    in_eol = (column == width - 1);
    in_sos = (index == 0);
    in_eos = (index == quads - 1);
    beat_stripe = stripe;
    beat_index = index;
    if (traffic_start_cycle < 0) begin
      traffic_start_cycle = core_cycle;
      traffic_start_ns = $realtime;
    end
  endtask

  task automatic drive_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      in_valid = 1'b0;
      in_quad = noise_quad();
      in_sol = 1'b0;
      in_eol = 1'b0;
      in_sos = 1'b0;
      in_eos = 1'b0;
      beat_stripe = -1;
      stream_stripe = -1;
    end
  endtask

  // A cycle without a beat, with random markers, which in_valid at 0 makes meaningless
  function automatic void put_stall();
    logic [63:0] value;
    value = noise();
    in_valid = 1'b0;
    in_quad = value[47:0];
    {in_sol, in_eol, in_sos, in_eos} = value[51:48];
    beat_stripe = -1;
  endfunction

  task automatic drive_stall();
    @(negedge core_clk);
    put_stall();
  endtask

  // A beat that no stripe owns: random quad and markers, but no in_sos
  task automatic drive_stray();
    logic [63:0] value;
    @(negedge core_clk);
    value = noise();
    in_valid = 1'b1;
    in_quad = value[47:0];
    {in_sol, in_eol, in_eos} = value[50:48];
    in_sos = 1'b0;
    beat_stripe = -1;
    stream_stripe = -1;
  endtask

  // Gap between stripes, a mix of cycles without a beat and stray beats
  task automatic drive_gap(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (noise() % 4 == 0)
        drive_stray();
      else
        drive_stall();
    end
    stream_stripe = -1;
  endtask

  // Sends the first count beats of a new stripe, from the next falling edge on
  task automatic send_stripe(input int count);
    int stripe;
    @(negedge core_clk);
    stripe = open_stripe();
    stream_stripe = stripe;
    for (int index = 0; index < count; index++) begin
      if (index > 0)
        @(negedge core_clk);
      stream_index = index;
      drive_beat(stripe_image[stripe], index, stripe);
    end
  endtask

  // A whole stripe with short stalls at random and one of long_cycles before quad long_index
  task automatic send_stripe_stalled(input int long_index, input int long_cycles);
    int stripe;
    int stall;
    @(negedge core_clk);
    stripe = open_stripe();
    stream_stripe = stripe;
    for (int index = 0; index < quads; index++) begin
      if (index > 0) begin
        stall = (noise() % 32 == 0) ? 1 + noise() % 8 : 0;
        if (index == long_index)
          stall = long_cycles;
        repeat (stall)
          drive_stall();
        @(negedge core_clk);
      end
      stream_index = index;
      drive_beat(stripe_image[stripe], index, stripe);
    end
  endtask

  // The first count beats of a stripe that the block must ignore
  task automatic send_ignored(input int image, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      drive_beat(image, index, -1);
    end
    stream_stripe = -1;
  endtask

  task automatic send_stripes(input int count);
    for (int stripe = 0; stripe < count; stripe++)
      send_stripe(quads);
    drive_idle(1);
  endtask

  // Breaks that a ring task asks of the stream: a stall before quad pause_index of stripe
  // pause_stripe that lasts until pause_release, and a gap of hold_gap cycles from the in_eos of
  // stripe hold_stripe to the next in_sos
  int pause_stripe = -1;
  int pause_index = 0;
  bit pause_on = 1'b0;
  bit pause_release = 1'b0;
  int hold_stripe = -1;
  int hold_gap = 0;
  bit hold_on = 1'b0;
  int hold_eos_cycle = -1;

  task automatic send_stripe_breaks();
    int stripe;
    @(negedge core_clk);
    stripe = open_stripe();
    stream_stripe = stripe;
    for (int index = 0; index < quads; index++) begin
      if (index > 0)
        @(negedge core_clk);
      if (stripe == pause_stripe && index == pause_index && index > 0) begin
        pause_on = 1'b1;
        put_stall();
        while (!pause_release)
          drive_stall();
        @(negedge core_clk);
        pause_on = 1'b0;
        pause_release = 1'b0;
      end
      stream_index = index;
      drive_beat(stripe_image[stripe], index, stripe);
    end
    if (stripe == hold_stripe) begin
      hold_eos_cycle = core_cycle;
      hold_on = 1'b1;
      drive_gap(hold_gap - 1);
      hold_on = 1'b0;
    end
  endtask

  task automatic stream_until_stop();
    while (!stream_stop)
      send_stripe_breaks();
    drive_idle(1);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (sb_head != sb_tail) begin
      drive_idle(1);
      guard++;
      if (guard > latency_bound + 64)
        fatal("output did not drain");
    end
  endtask

  // Core reset in mid-traffic. The interrupted stripe's beats keep coming and must be ignored,
  // and the port is released at a falling edge.
  task automatic core_reset_in_traffic(input int image, input int index, input int hold_cycles);
    @(negedge core_clk);
    drive_beat(image, index, -1);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    sb_head = sb_tail;
    for (int stripe = 0; stripe < stripes_opened; stripe++)
      if (!stripe_resolved[stripe])
        stripe_cut[stripe] = 1'b1;
    next_explicit = 1'b1;
    next_base = '0;
    if (commit_target >= 0 && stripe_cut[commit_target] && stripe_first_out[commit_target] < 0) begin
      update_pending = 1'b1;
      pending_mask = ALL_NEW;
      pending_switched = stripe_switched[commit_target];
      update_cycle = -1000000;
      commit_target = -1;
    end
    #(core_period_ns / 8.0);
    assert (out_valid === 1'b0)
      else fail("out_valid not cleared by core_rst_n");
    for (int cycle = 1; cycle < hold_cycles; cycle++) begin
      @(negedge core_clk);
      drive_beat(image, (index + cycle) % quads, -1);
      if (request_outstanding)
        assert (ring_busy === 1'b1)
          else fail("ring_busy fell during a core reset with an update pending");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drive_beat(image, (index + hold_cycles) % quads, -1);
  endtask

  // Ring port, driven at the falling edge of ring_clk, where every ring task starts and ends
  int shadow_tail_ones = 0;

  task automatic ring_load(input logic [11:0] state, input int check, input logic [11:0] check_state);
    for (int position = 0; position < ring_length; position++) begin
      if (position > 0)
        @(negedge ring_clk);
      assert (ring_busy === 1'b0)
        else fail($sformatf("ring_busy %b during a load, bit %0d", ring_busy, position));
      if (check == CHECK_ZERO)
        assert (ring_out === 1'b0)
          else fail($sformatf("ring bit %0d reads %b after a ring reset, expected 0", position, ring_out));
      if (check == CHECK_TAIL)
        assert (ring_out === (position >= ring_length - shadow_tail_ones))
          else fail($sformatf("ring bit %0d reads %b after a ring reset and %0d shifts of 1", position,
                              ring_out, shadow_tail_ones));
      if (check == CHECK_STATE)
        assert (ring_out === ring_bit(check_state, position))
          else fail($sformatf("ring bit %0d reads %b, expected %b: the ring is not %0d bits long",
                              position, ring_out, ring_bit(check_state, position), ring_length));
      ring_in = ring_bit(state, position);
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    assert (ring_out === ring_bit(state, 0))
      else fail("ring_out after a load is not the first bit shifted in");
  endtask

  task automatic ring_request_update(input logic [11:0] state, input logic [7:0] outcomes);
    int taken_cycle;
    assert (ring_busy === 1'b0)
      else fail("ring_busy before an update");
    ring_update = 1'b1;
    @(posedge ring_clk);
    taken_cycle = core_cycle;
    @(negedge ring_clk);
    ring_update = 1'b0;
    assert (ring_busy === 1'b1)
      else fail("ring_busy not raised by the update");
    if (stripes_opened > 0 && stream_stripe >= 0 &&
        stripe_start[stripes_opened - 1] + REQUEST_SEEN_CYCLES >= taken_cycle)
      fail("bench: update too close to a stripe start");
    update_pending = 1'b1;
    pending_mask = outcomes;
    pending_switched = state;
    update_cycle = taken_cycle;
    commit_target = -1;
    request_outstanding = 1'b1;
  endtask

  task automatic ring_wait_not_busy(input int limit, input string what);
    int waited;
    waited = 0;
    while (ring_busy !== 1'b0) begin
      if (waited >= limit) begin
        fail($sformatf("ring_busy still 1 %0d ring cycles after %s", limit, what));
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
  endtask

  // Commit while no stripe is in flight, when every unit copies at once
  task automatic await_commit_idle();
    ring_wait_not_busy(BUSY_FALL_RING_CYCLES, "an update while idle");
    request_outstanding = 1'b0;
  endtask

  // Commit during traffic, with ring_busy high until the target stripe's last copy
  task automatic await_commit(input bit check_early);
    forever begin
      if (ring_busy === 1'b0)
        break;
      if (commit_target >= 0 && stripe_first_out_ring[commit_target] >= 0 &&
          ring_cycle > stripe_first_out_ring[commit_target] + BUSY_FALL_RING_CYCLES) begin
        fail($sformatf("ring_busy still 1 %0d ring cycles after the first output quad of stripe %0d",
                       BUSY_FALL_RING_CYCLES, commit_target));
        return;
      end
      @(negedge ring_clk);
    end
    request_outstanding = 1'b0;
    // Frozen edges do not advance the schedule, so they do not count towards the coring copy
    if (check_early) begin
      if (commit_target < 0)
        fail("ring_busy fell before the first stripe after the update started");
      else if (advancing_since(stripe_start[commit_target]) < 10 * width)
        fail($sformatf("ring_busy fell %0d advancing cycles after stripe %0d started, before its coring copy",
                       advancing_since(stripe_start[commit_target]), commit_target));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic load_and_commit_idle(input logic [11:0] state);
    @(negedge ring_clk);
    ring_load(state, CHECK_NONE, '0);
    ring_request_update(state, ALL_NEW);
    await_commit_idle();
  endtask

  // Waits until the stream is in the first half of a stripe, far from both ends
  task automatic wait_mid_stripe();
    int guard;
    guard = 0;
    while (!(stream_stripe >= 0 && stream_index >= quads / 4 && stream_index < quads / 2)) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000)
        fatal("stream never reached mid-stripe");
    end
  endtask

  task automatic wait_target_opened();
    int guard;
    guard = 0;
    while (update_pending || commit_target < 0) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000)
        fatal("the stripe after the update never started");
    end
  endtask

  task automatic wait_stripes_opened(input int count);
    int guard;
    guard = 0;
    while (stripes_opened < count) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000)
        fatal("stream stopped early");
    end
  endtask

  // Ring reset. ring_busy is 1 from assertion until the release has passed the synchroniser.
  // Returns at the falling edge where ring_busy is first seen low.
  task automatic ring_reset_pulse(input int hold_cycles, input bit shift_meanwhile,
                                  input int target, input logic [7:0] outcomes);
    ring_rst_n = 1'b0;
    request_outstanding = 1'b0;
    if (target >= 0 && target < stripes_opened) begin
      stripe_alive[target] = stripe_alive[target] & outcomes;
      if (stripe_alive[target] == '0)
        fail($sformatf("stripe %0d: its output so far fits no outcome the ring reset allows", target));
    end else if (update_pending) begin
      pending_mask = (target >= 0) ? (pending_mask & outcomes) : ALL_OLD;
    end
    #1;
    assert (ring_busy === 1'b1)
      else fail("ring_busy not 1 at ring reset");
    if (shift_meanwhile) begin
      ring_shift = 1'b1;
      ring_in = 1'b1;
    end
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge ring_clk);
      ring_in = noise_bit();
      assert (ring_busy === 1'b1)
        else fail("ring_busy fell during ring reset");
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    assert (ring_busy === 1'b1)
      else fail("ring_busy fell one ring edge after the reset release, inside the synchroniser");
    ring_wait_not_busy(RING_RELEASE_RING_CYCLES, "the ring reset release");
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Reset at start
  task automatic power_on_reset();
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) begin
      @(negedge ring_clk);
      assert (ring_busy === 1'b1)
        else fail("ring_busy not 1 during ring reset");
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_wait_not_busy(RING_RELEASE_RING_CYCLES, "the first ring reset release");
  endtask

  // Runs

  // Loaded settings, then back-to-back stripes
  task automatic run_stripes(input int count);
    load_and_commit_idle(uniform_state(1));
    ring_idle(2);
    send_stripes(count);
  endtask

  // k0 = 0 committed during traffic that runs on the reset defaults
  task automatic run_identity();
    fork
      stream_until_stop();
      begin
        @(negedge ring_clk);
        ring_load(uniform_state(1), CHECK_NONE, '0);
        wait_mid_stripe();
        ring_request_update(uniform_state(1), ALL_NEW);
        await_commit(1'b1);
        wait_stripes_opened(commit_target + 2);
        stream_stop = 1'b1;
      end
    join
  endtask

  // Load during traffic with read-back, commit in mid-stripe, shifts while busy
  task automatic run_ring_commit();
    load_and_commit_idle(uniform_state(1));
    fork
      stream_until_stop();
      begin
        ring_load(uniform_state(2), CHECK_STATE, uniform_state(1));
        wait_mid_stripe();
        ring_request_update(uniform_state(2), ALL_NEW);
        for (int cycle = 0; cycle < 24; cycle++) begin
          assert (ring_busy === 1'b1)
            else fail("ring_busy fell right after the update");
          ring_shift = 1'b1;
          ring_in = noise_bit();
          @(negedge ring_clk);
        end
        ring_shift = 1'b0;
        ring_in = 1'b0;
        await_commit(1'b1);
        wait_stripes_opened(commit_target + 2);
        update_during_stall(uniform_state(1), uniform_state(2));
        stream_stop = 1'b1;
      end
    join
  endtask

  // Holds a stall that the stream has begun for some ring cycles with ring_busy at 1, then ends it
  task automatic busy_through_pause(input int ring_cycles, input string what);
    if (!pause_on)
      fatal("bench: no stall to hold");
    repeat (ring_cycles) begin
      @(negedge ring_clk);
      assert (ring_busy === 1'b1)
        else fail($sformatf("ring_busy fell during a stall %s", what));
    end
    pause_release = 1'b1;
    while (pause_on)
      @(negedge ring_clk);
  endtask

  task automatic wait_pause_on();
    int guard;
    guard = 0;
    while (!pause_on) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000)
        fatal("bench: the stream never stalled");
    end
  endtask

  // Update raised while a stripe stalls, and a stall of the target between its bilateral and
  // coring copies. No boundary passes in a stall, so ring_busy stays 1 through both.
  task automatic update_during_stall(input logic [11:0] state, input logic [11:0] shadow_state);
    int target;
    ring_load(state, CHECK_STATE, shadow_state);
    wait_mid_stripe();
    pause_stripe = stream_stripe + 1;
    pause_index = quads / 2;
    wait_pause_on();
    ring_request_update(state, ALL_NEW);
    target = pause_stripe + 1;
    busy_through_pause(24, "before the target stripe started");
    pause_stripe = target;
    pause_index = 9 * width;
    wait_pause_on();
    if (commit_target != target)
      fatal("bench: the stall is not in the target stripe");
    busy_through_pause(24, "between the target's bilateral and coring copies");
    await_commit(1'b1);
    wait_stripes_opened(commit_target + 2);
  endtask

  // Update in mid-stripe, ring reset a few cycles into the hold after that stripe's in_eos, and a
  // few shifts before the target's in_sos, which comes within the hold. No copy was made before
  // the request dropped, so the target and later stripes keep the old settings in every unit.
  localparam int HOLD_RESET_GAP = 100;
  localparam int HOLD_SHIFTS = 6;

  task automatic ring_reset_in_hold(input logic [11:0] state, input logic [11:0] old_state);
    int reset_cycle;
    int guard;
    ring_load(state, CHECK_STATE, old_state);
    wait_mid_stripe();
    hold_gap = HOLD_RESET_GAP;
    hold_stripe = stream_stripe;
    ring_request_update(state, ALL_NEW);
    guard = 0;
    while (!hold_on) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000)
        fatal("bench: the stream never paused after in_eos");
    end
    reset_cycle = core_cycle;
    ring_reset_pulse(3, 1'b0, -1, ALL_OLD);
    for (int bit_index = 0; bit_index < HOLD_SHIFTS; bit_index++) begin
      assert (ring_busy === 1'b0)
        else fail("ring_busy 1 during shifts after a ring reset");
      ring_shift = 1'b1;
      ring_in = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    shadow_tail_ones = HOLD_SHIFTS;
    if (core_cycle >= hold_eos_cycle + HOLD_RESET_GAP || stripes_opened != hold_stripe + 1)
      fatal("bench: the shifts after the ring reset ran past the next in_sos");
    $display("ring reset in the hold: asserted %0d cycles after in_eos of stripe %0d, %0d shifts done %0d cycles after it, in_sos after %0d",
             reset_cycle - hold_eos_cycle, hold_stripe, HOLD_SHIFTS, core_cycle - hold_eos_cycle,
             HOLD_RESET_GAP);
    wait_stripes_opened(hold_stripe + 3);
  endtask

  // Ring reset in a stall right after the target's first output quad, while the handshake
  // closes, then a new update during the same stall. The target keeps the new settings, and the
  // next stripe takes the later update.
  task automatic ring_reset_in_closing_stall(input logic [11:0] state, input logic [11:0] later_state);
    int target;
    ring_load(state, CHECK_TAIL, '0);
    wait_mid_stripe();
    pause_stripe = stream_stripe + 1;
    pause_index = LATENCY_ROWS * width + LATENCY_CYCLES + 1;
    ring_request_update(state, ALL_NEW);
    wait_pause_on();
    target = commit_target;
    if (target != pause_stripe || stripe_first_out[target] < 0)
      fatal("bench: the stall does not follow the target's first output quad");
    if (ring_busy !== 1'b1)
      fail("bench: ring_busy fell before the ring reset, so the reset is not in the handshake");
    $display("ring reset in a stall: asserted %0d cycles after the first output quad of stripe %0d",
             core_cycle - stripe_first_out[target], target);
    ring_reset_pulse(3, 1'b0, target, ALL_NEW);
    ring_load(later_state, CHECK_ZERO, '0);
    ring_request_update(later_state, ALL_NEW);
    busy_through_pause(8, "after an update that the next stripe serves");
    await_commit(1'b1);
    if (commit_target != target + 1)
      fail("bench: the later update did not target the stripe after the stall");
    wait_stripes_opened(commit_target + 2);
  endtask

  // Ring reset alone in mid-traffic, then a load from the first ring cycle after ring_busy falls.
  // Then a ring reset in a hold and one in a stall.
  task automatic run_ring_reset();
    load_and_commit_idle(uniform_state(1));
    fork
      stream_until_stop();
      begin
        wait_stripes_opened(2);
        wait_mid_stripe();
        ring_reset_pulse(4, 1'b1, -1, ALL_OLD);
        ring_load(uniform_state(2), CHECK_ZERO, '0);
        wait_mid_stripe();
        ring_request_update(uniform_state(2), ALL_NEW);
        await_commit(1'b1);
        wait_stripes_opened(commit_target + 2);
        ring_reset_in_hold(uniform_state(1), uniform_state(2));
        ring_reset_in_closing_stall(uniform_state(1), uniform_state(2));
        stream_stop = 1'b1;
      end
    join
  endtask

  // Core reset alone in mid-traffic three times: without an update pending, with one pending and
  // the next in_sos 40 beats after the release, and with one pending and the next in_sos in the
  // first cycle after the release
  bit reset_target_armed = 1'b0;
  bit reset_first_armed = 1'b0;

  task automatic run_core_reset();
    load_and_commit_idle(uniform_state(1));
    fork
      begin
        send_stripe(quads);
        send_stripe(5 * width + 17);
        core_reset_in_traffic(stripe_image[stripes_opened - 1], 5 * width + 17, 20);
        @(negedge core_clk);
        drive_beat(stripe_image[stripes_opened - 1], 5 * width + 38, -1);
        // in_sos in the first cycle after the synchronised release
        while (!stream_stop) begin
          if (reset_target_armed && update_pending) begin
            reset_target_armed = 1'b0;
            send_stripe(3 * width + 5);
            core_reset_in_traffic(stripe_image[stripes_opened - 1], 3 * width + 5, 30);
            for (int index = quads - 40; index < quads; index++) begin
              @(negedge core_clk);
              drive_beat(stripe_image[stripes_opened - 1], index, -1);
            end
          end else if (reset_first_armed && update_pending) begin
            reset_first_armed = 1'b0;
            send_stripe(4 * width + 9);
            core_reset_in_traffic(stripe_image[stripes_opened - 1], 4 * width + 9, 25);
            @(negedge core_clk);
            drive_beat(stripe_image[stripes_opened - 1], 4 * width + 35, -1);
          end
          send_stripe(quads);
        end
        drive_idle(1);
      end
      begin
        wait_stripes_opened(3);
        wait_mid_stripe();
        ring_request_update(uniform_state(1), ALL_NEW);
        await_commit(1'b1);
        ring_load(uniform_state(2), CHECK_STATE, uniform_state(1));
        wait_mid_stripe();
        reset_target_armed = 1'b1;
        ring_request_update(uniform_state(2), ALL_NEW);
        await_commit(1'b0);
        wait_target_opened();
        ring_load(uniform_state(1), CHECK_STATE, uniform_state(2));
        wait_mid_stripe();
        reset_first_armed = 1'b1;
        ring_request_update(uniform_state(1), ALL_NEW);
        await_commit(1'b0);
        wait_target_opened();
        wait_stripes_opened(commit_target + 2);
        stream_stop = 1'b1;
      end
    join
  endtask

  // Ring reset at offsets around each unit's copy. Each trial loads the opposite settings in
  // every unit, so each unit's outcome shows in the output.
  function automatic logic [7:0] reset_outcomes(input int reset_cycle, input int start, input int latency);
    bit black_new;
    bit black_old;
    bit bilateral_new;
    bit bilateral_old;
    bit coring_new;
    bit coring_old;
    logic [7:0] outcomes;
    // Copies finished before the assertion are kept, and copies that the core can only reach after
    // it has seen the request drop are cancelled. Bounds follow each unit's boundary, with margin.
    black_new = reset_cycle >= start + 16;
    black_old = reset_cycle <= start - 6;
    bilateral_new = reset_cycle >= start + latency;
    bilateral_old = reset_cycle <= start + 8 * width - 24;
    coring_new = reset_cycle >= start + latency;
    coring_old = reset_cycle <= start + 10 * width - 24;
    outcomes = '0;
    for (int pattern = 0; pattern < 8; pattern++) begin
      if (IN_ORDER[pattern] &&
          !(pattern[0] ? black_old : black_new) &&
          !(pattern[1] ? bilateral_old : bilateral_new) &&
          !(pattern[2] ? coring_old : coring_new))
        outcomes[pattern] = 1'b1;
    end
    return outcomes;
  endfunction

  function automatic logic [11:0] opposite_state(input logic [11:0] state);
    logic [11:0] result;
    result[11:8] = (state[11:8] == 4'd1) ? 4'd2 : 4'd1;
    result[7:4] = (state[7:4] == 4'd1) ? 4'd2 : 4'd1;
    result[3:0] = (state[3:0] == 4'd1) ? 4'd2 : 4'd1;
    return result;
  endfunction

  task automatic run_ring_reset_sweep();
    int offsets [8];
    logic [11:0] current;
    logic [11:0] next;
    logic [7:0] outcomes;
    int target;
    int start;
    int guard;

    load_and_commit_idle(uniform_state(1));
    current = uniform_state(1);
    fork
      stream_until_stop();
      begin
        for (int trial = 0; trial < 8; trial++) begin
          next = opposite_state(current);
          @(negedge ring_clk);
          ring_load(next, (trial == 0) ? CHECK_STATE : CHECK_ZERO, current);
          if (latency_first < 0)
            fatal("no latency measured before the sweep");
          offsets[0] = -300;
          offsets[1] = -2;
          offsets[2] = 2;
          offsets[3] = 4 * width;
          offsets[4] = 8 * width;
          offsets[5] = 9 * width;
          offsets[6] = latency_first - 3;
          offsets[7] = latency_first + 2;

          wait_mid_stripe();
          ring_request_update(next, IN_ORDER);
          target = stream_stripe + 1;
          start = stripe_start[stream_stripe] + quads;
          while (core_cycle < start + offsets[trial])
            @(negedge core_clk);
          if (target < stripes_opened && stripe_start[target] != start)
            fatal("bench: stream not back to back");
          outcomes = reset_outcomes(core_cycle, start, latency_first);
          ring_reset_pulse(4, 1'b0, target, outcomes);

          guard = 0;
          while (!stripe_settled(target, current)) begin
            @(negedge core_clk);
            guard++;
            if (guard > latency_bound + 2 * quads)
              fatal($sformatf("sweep trial %0d: stripe %0d never settled", trial, target));
          end
          $display("ring reset sweep: trial %0d, reset %0d cycles after stripe %0d started, settings %03h",
                   trial, offsets[trial], target, current);
        end
        stream_stop = 1'b1;
      end
    join
  endtask

  // Random sizes and settings, with a commit while idle between stripes
  task automatic run_random_config();
    load_and_commit_idle(uniform_state(1));
    fork
      send_stripes(2);
      ring_load(uniform_state(2), CHECK_STATE, uniform_state(1));
    join
    // Idle means no stripe in flight, so we leave two periods after the last output quad
    wait_drained();
    drive_idle(2 * width + 64);
    @(negedge ring_clk);
    ring_request_update(uniform_state(2), ALL_NEW);
    await_commit_idle();
    send_stripes(1);
  endtask

  // Stalls inside stripes and every kind of gap between them. A gap of n cycles puts the next
  // in_sos n cycles after the previous in_eos.
  task automatic gap_then_stripe(input int gap, input int long_index, input int long_cycles);
    drive_gap(gap - 1);
    send_stripe_stalled(long_index, long_cycles);
  endtask

  task automatic run_stall();
    int hold_end;
    int idle_start;
    hold_end = GAP_HOLD + 1;
    idle_start = 11 * width + GAP_HOLD + 1;
    load_and_commit_idle(uniform_state(1));
    ring_idle(2);

    // Started when idle, stalls in row 0 before W is known, one of 300 cycles
    send_stripe_stalled(width / 2, 300);

    // Back to back, a stall right after in_sos
    gap_then_stripe(1, 1, 40);

    // Within the hold, with stray beats that count as idle
    gap_then_stripe(2 + noise() % (GAP_HOLD - 1), quads - 1, 200);
    gap_then_stripe(2, quads / 2, 9);

    // The last cycle of the hold
    gap_then_stripe(hold_end, -1, 0);

    // Period boundaries of the drain
    gap_then_stripe(hold_end + 3 * width, width, 128);
    gap_then_stripe(hold_end + 10 * width, -1, 0);

    // Off the grid in the first cycle after the hold. The whole stripe is ignored, it runs past
    // the drain, and the next stripe follows its in_eos at once.
    drive_gap(hold_end);
    send_ignored(stripes_opened % image_count, quads);
    send_stripe_stalled(3 * width - 1, 17);

    // Off the grid in a drain period, ignored until an in_sos on a period boundary cuts it off
    drive_gap(hold_end + 2 * width + 36);
    send_ignored(stripes_opened % image_count, 3 * width - 37);
    send_stripe_stalled(-1, 0);

    // Off the grid one cycle before the block is idle, then in_sos when it is idle
    drive_gap(idle_start - 2);
    send_ignored(stripes_opened % image_count, 1);
    send_stripe_stalled(quads - width, 300);
    drive_idle(1);
  endtask

  // Output of the two stripes of one frame in their overlap, but for the margins
  task automatic check_overlap();
    int compared;
    int differences;
    compared = 0;
    differences = 0;
    if (stripes_opened < 2 || !stripe_resolved[0] || !stripe_resolved[1]) begin
      fail("overlap: the two stripes did not both leave");
      return;
    end
    for (int row = 0; row < height; row++)
      for (int column = overlap_offset + overlap_left; column <= width - 1 - overlap_right; column++) begin
        compared++;
        if (overlap_store[row * width + column] !== overlap_store[quads + row * width + column - overlap_offset]) begin
          differences++;
          if (differences <= 5)
            fail($sformatf("overlap: row %0d, frame column %0d gives %012h in stripe 0 and %012h in stripe 1",
                           row, column, overlap_store[row * width + column],
                           overlap_store[quads + row * width + column - overlap_offset]));
        end
      end
    if (differences > 5)
      fail($sformatf("overlap: %0d quads differ", differences));
    $display("overlap: %0d quads compared, columns %0d to %0d of stripe 0", compared,
             overlap_offset + overlap_left, width - 1 - overlap_right);
  endtask

  // End of a run
  task automatic finish_run();
    real whole_per_cycle;
    real quads_per_cycle;
    int window_stripe;
    int window_end;
    int window_quads;
    wait_drained();
    drive_idle(2 * width);
    for (int stripe = 0; stripe < stripes_opened; stripe++)
      if (!stripe_cut[stripe] && !stripe_resolved[stripe])
        fail($sformatf("stripe %0d: output incomplete", stripe));
    if (request_outstanding)
      fail("an update was never committed");

    if (test_name == "overlap")
      check_overlap();

    // Whole window, the hold after the last in_eos and the last drain too
    whole_per_cycle = (outputs_seen > 0) ?
        real'(outputs_seen) / real'(last_out_cycle - first_out_cycle + 1) : 0.0;

    // Sustained window, up to the last output quad of the last stripe that the next stripe
    // followed within the hold, so the stream runs on past its end
    window_stripe = -1;
    window_end = -1;
    window_quads = 0;
    for (int stripe = 0; stripe < stripes_opened; stripe++)
      if (stripe_followed[stripe] && stripe_last_out[stripe] >= 0) begin
        window_stripe = stripe;
        window_end = stripe_last_out[stripe];
        window_quads = stripe_outputs_through[stripe];
      end
    quads_per_cycle = (window_end >= first_out_cycle && first_out_cycle >= 0) ?
        real'(window_quads) / real'(window_end - first_out_cycle + 1) : 0.0;
    $display("%0d stripes, %0d output quads, first latency %0d cycles, bound %0d, %0d frozen edges among the output",
             stripes_opened, outputs_seen, latency_first, latency_bound, frozen_at_last_out);
    $display("input: %0d idle samples, %0d of them inside stripes, %0d beats ignored", idle_total, stall_total,
             ignored_total);
    if (test_name == "workload") begin
      assert (outputs_seen == last_out_cycle - first_out_cycle + 1 - frozen_at_last_out)
        else fail($sformatf("output not gap-free: %0d quads in %0d cycles, %0d of them after frozen edges",
                            outputs_seen, last_out_cycle - first_out_cycle + 1, frozen_at_last_out));
      if (window_end < 0)
        fail("no stripe was followed within the hold, so the sustained window is empty");
      $display("FIGURE quads_per_cycle %0.4f", quads_per_cycle);
      if (window_end >= 0)
        $display("sustained window: %0d output quads in %0d cycles, up to the last quad of stripe %0d", window_quads,
                 window_end - first_out_cycle + 1, window_stripe);
      $display("whole window: %0d output quads in %0d cycles, %0.4f quads per cycle", outputs_seen,
               last_out_cycle - first_out_cycle + 1, whole_per_cycle);
      $display("FIGURE latency_slack_cycles %0d", slack_least);
      $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_out_ns);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (outputs_seen == 0)
      fail("no output");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : main
    load_case();
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "stripe_ends": watchdog_cycles = 45000;
      "narrow": watchdog_cycles = 30000;
      "core_reset": watchdog_cycles = 90000;
      "ring_reset": watchdog_cycles = 100000;
      "ring_commit": watchdog_cycles = 80000;
      "ring_reset_sweep": watchdog_cycles = 240000;
      "identity": watchdog_cycles = 40000;
      "random_config": watchdog_cycles = 60000;
      "stall": watchdog_cycles = 120000;
      "overlap": watchdog_cycles = 40000;
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    power_on_reset();
    case (test_name)
      "workload": run_stripes(3);
      "stripe_ends": run_stripes(3);
      "narrow": run_stripes(2);
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_commit": run_ring_commit();
      "ring_reset_sweep": run_ring_reset_sweep();
      "identity": run_identity();
      "random_config": run_random_config();
      "stall": run_stall();
      "overlap": run_stripes(2);
      default: ;
    endcase
    finish_run();
  end

endmodule
