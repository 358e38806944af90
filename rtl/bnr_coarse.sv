// Coarse engine: level-2 reduce, level-1 bilateral and the expand of level 1, around four
// shared macros that hold G1, R1 and G2 rows. Every access follows a fixed schedule of
// four-cycle frames aligned to the period: readers ask in one frame and are served in the
// next in fixed phases, and writes wait in per-macro buffers for a phase without a read.
// G1 quads arrive from the level-0 reduce, and E1 quads leave in cycle x + E1_DELAY of
// period y + 10 with the output markers.
module bnr_coarse #(
  parameter int BILATERAL_PIPE = 24,
  parameter int G1_DELAY = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // Period grid
  input  logic        grid_run,
  input  logic [7:0]  column,
  input  logic [8:0]  width,
  input  logic        period_start,

  // Window and output descriptors
  input  logic        window_active,
  input  logic        window_second,
  input  logic [10:0] window_row,
  input  logic [10:0] window_last_row,
  input  logic        window_parity,
  input  logic        output_active,
  input  logic [11:0] output_row,
  input  logic [11:0] output_last_row,
  input  logic        output_parity,

  // G1 stream
  input  logic        g1_valid,
  input  logic [6:0]  g1_column,
  input  logic [47:0] g1_quad,
  input  logic [10:0] g1_row,
  input  logic        g1_parity,
  input  logic        g1_last,

  // E1 stream
  output logic        e1_valid,
  output logic [47:0] e1_quad,
  output logic        e1_sos,
  output logic        e1_eos,
  output logic        e1_sol,
  output logic        e1_eol,
  output logic        e1_parity,

  // Bilateral settings
  input  logic [bnr_pkg::BILATERAL_FIELD_BITS-1:0] bilateral_settings,
  output logic        bilateral_boundary,
  output logic        bilateral_parity
);

  // Window m asks for G1 column f in frame WINDOW_LEAD + f of its first period. The lead puts
  // the read of G1(2k + 2, 0) after its push and the release of a window's rows before the
  // next G1 row takes a slot.
  localparam int WINDOW_LEAD = G1_DELAY / 4;

  // R1(m, j) is pushed in cycle E1_DELAY - 15 + 4j of window m's first period, and output row
  // 2m - 1 reads its last columns one period later, so E1_DELAY is the earliest that keeps
  // those reads behind the pushes. The bilateral latency is rounded up to whole frames.
  localparam int BILATERAL_SLOT = (BILATERAL_PIPE + 3) / 4 * 4;
  localparam int E1_DELAY = 4 * WINDOW_LEAD + 52 + BILATERAL_SLOT;

  // Scheduler inputs are registered at the unit boundary. The frame phase is carried one
  // cycle ahead so that it equals the column mod 4 in every cycle of a running grid.
  logic [1:0]  phase;
  logic        period_start_held;
  logic        window_active_held;
  logic        window_second_held;
  logic [10:0] window_row_held;
  logic [10:0] window_last_row_held;
  logic        window_parity_held;
  logic        output_active_held;
  logic [11:0] output_row_held;
  logic [11:0] output_last_row_held;
  logic        output_parity_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period_start_held <= 1'b0;
      window_active_held <= 1'b0;
      output_active_held <= 1'b0;
    end else begin
      phase <= column[1:0] + 2'd1;
      period_start_held <= period_start;
      window_active_held <= window_active;
      output_active_held <= output_active;
    end
  end

  always_ff @(posedge clk) begin
    window_second_held <= window_second;
    window_row_held <= window_row;
    window_last_row_held <= window_last_row;
    window_parity_held <= window_parity;
    output_row_held <= output_row;
    output_last_row_held <= output_last_row;
    output_parity_held <= output_parity;
  end

  // Stripe width
  logic [6:0] column_last;
  logic [5:0] quarter_last;
  logic [8:0] row_cycle_last;
  logic [8:0] window_cycle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_last <= '0;
      quarter_last <= '0;
      row_cycle_last <= '0;
      window_cycle_last <= '0;
    end else begin
      column_last <= 7'(width[8:1] - 8'd1);
      quarter_last <= 6'(width[8:2] - 7'd1);
      row_cycle_last <= width - 9'd1;
      window_cycle_last <= {width[7:0], 1'b0} - 9'd1;
    end
  end

  // Row starts, one cycle after the period's first cycle
  logic window_start;
  logic output_start;

  assign window_start = period_start_held && window_active_held && !window_second_held;
  assign output_start = period_start_held && output_active_held;

  // Slot pool
  logic            allocate;
  logic [5:0]      allocate_tag;
  logic [2:0]      allocate_slot;
  logic [6:0]      release_mask;
  logic [6:0][5:0] lookup_tag;
  logic [6:0][2:0] lookup_slot;
  logic [6:0]      lookup_found;

  bnr_slot_pool #(
    .LOOKUPS (7)
  ) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (allocate),
    .allocate_tag  (allocate_tag),
    .allocate_slot (allocate_slot),
    .release_mask  (release_mask),
    .lookup_tag    (lookup_tag),
    .lookup_slot   (lookup_slot),
    .lookup_found  (lookup_found)
  );

  // G1 writer
  logic        g1_allocate;
  logic [5:0]  g1_allocate_tag;
  logic [2:0]  g1_row_slot;
  logic        g1_push_valid;
  logic [1:0]  g1_push_macro;
  logic [7:0]  g1_push_address;
  logic [47:0] g1_push_data;

  bnr_g1_writer u_g1_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .g1_valid      (g1_valid),
    .g1_column     (g1_column),
    .g1_quad       (g1_quad),
    .g1_row        (g1_row[3:0]),
    .g1_parity     (g1_parity),
    .allocate      (g1_allocate),
    .allocate_tag  (g1_allocate_tag),
    .allocate_slot (allocate_slot),
    .row_slot      (g1_row_slot),
    .push_valid    (g1_push_valid),
    .push_macro    (g1_push_macro),
    .push_address  (g1_push_address),
    .push_data     (g1_push_data)
  );

  // Bank
  logic [1:0]       request_alpha;
  logic [4:0]       request_g1_valid;
  logic [4:0][7:0]  request_g1_address;
  logic             request_lane4_live;
  logic             request_g2_valid;
  logic [1:0]       request_g2_macro;
  logic [7:0]       request_g2_address;
  logic [3:0]       request_g2_lane;
  logic [3:0]       request_r1_valid;
  logic [3:0][7:0]  request_r1_address;
  logic [3:0][3:0]  request_r1_lane;
  logic             push_valid;
  logic [1:0]       push_macro;
  logic [7:0]       push_address;
  logic [47:0]      push_data;
  logic [3:0]       read_valid;
  logic [3:0][3:0]  read_lane;
  logic [3:0][47:0] read_data;

  bnr_coarse_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .request_alpha      (request_alpha),
    .request_g1_valid   (request_g1_valid),
    .request_g1_address (request_g1_address),
    .request_lane4_live (request_lane4_live),
    .writer_slot        (g1_row_slot),
    .request_g2_valid   (request_g2_valid),
    .request_g2_macro   (request_g2_macro),
    .request_g2_address (request_g2_address),
    .request_g2_lane    (request_g2_lane),
    .request_r1_valid   (request_r1_valid),
    .request_r1_address (request_r1_address),
    .request_r1_lane    (request_r1_lane),
    .push_valid         (push_valid),
    .push_macro         (push_macro),
    .push_address       (push_address),
    .push_data          (push_data),
    .read_valid         (read_valid),
    .read_lane          (read_lane),
    .read_data          (read_data)
  );

  // Window sequencer
  logic        g2_push_valid;
  logic [1:0]  g2_push_macro;
  logic [7:0]  g2_push_address;
  logic [47:0] g2_push_data;
  logic [6:0]  window_release;
  logic        sample_valid;
  logic [1:0]  sample_plane;
  logic [8:0][12:0] sample_window;
  logic [11:0] sample_e2;
  logic [7:0]  sample_tag;
  logic        sample_first;
  logic        sample_parity;
  logic [3:0]  feed_row;
  logic        feed_parity;

  bnr_window #(
    .WINDOW_LEAD (WINDOW_LEAD)
  ) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .window_start       (window_start),
    .window_row         (window_row_held),
    .window_last_row    (window_last_row_held),
    .window_parity      (window_parity_held),
    .column_last        (column_last),
    .quarter_last       (quarter_last),
    .window_cycle_last  (window_cycle_last),
    .lookup_tag         (lookup_tag[4:0]),
    .lookup_slot        (lookup_slot[4:0]),
    .lookup_found       (lookup_found[4:0]),
    .request_alpha      (request_alpha),
    .request_g1_valid   (request_g1_valid),
    .request_g1_address (request_g1_address),
    .request_lane4_live (request_lane4_live),
    .request_g2_valid   (request_g2_valid),
    .request_g2_macro   (request_g2_macro),
    .request_g2_address (request_g2_address),
    .request_g2_lane    (request_g2_lane),
    .read_valid         (read_valid),
    .read_lane          (read_lane),
    .read_data          (read_data),
    .g2_push_valid      (g2_push_valid),
    .g2_push_macro      (g2_push_macro),
    .g2_push_address    (g2_push_address),
    .g2_push_data       (g2_push_data),
    .release_mask       (window_release),
    .sample_valid       (sample_valid),
    .sample_plane       (sample_plane),
    .sample_window      (sample_window),
    .sample_e2          (sample_e2),
    .sample_tag         (sample_tag),
    .sample_first       (sample_first),
    .sample_parity      (sample_parity),
    .feed_row           (feed_row),
    .feed_parity        (feed_parity)
  );

  // Bilateral
  logic        result_valid;
  logic [1:0]  result_plane;
  logic [11:0] result_r1;
  logic [7:0]  result_tag;

  bnr_bilateral u_bilateral (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_plane    (sample_plane),
    .sample_window   (sample_window),
    .sample_e2       (sample_e2),
    .sample_tag      (sample_tag),
    .sample_first    (sample_first),
    .sample_parity   (sample_parity),
    .settings        (bilateral_settings),
    .result_valid    (result_valid),
    .result_plane    (result_plane),
    .result_r1       (result_r1),
    .result_tag      (result_tag),
    .boundary        (bilateral_boundary),
    .boundary_parity (bilateral_parity)
  );

  // R1 writer
  logic        r1_allocate;
  logic [5:0]  r1_allocate_tag;
  logic        r1_push_valid;
  logic [1:0]  r1_push_macro;
  logic [7:0]  r1_push_address;
  logic [47:0] r1_push_data;

  bnr_r1_writer u_r1_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .result_valid  (result_valid),
    .result_plane  (result_plane),
    .result_r1     (result_r1),
    .result_tag    (result_tag),
    .feed_row      (feed_row),
    .feed_parity   (feed_parity),
    .allocate      (r1_allocate),
    .allocate_tag  (r1_allocate_tag),
    .allocate_slot (allocate_slot),
    .push_valid    (r1_push_valid),
    .push_macro    (r1_push_macro),
    .push_address  (r1_push_address),
    .push_data     (r1_push_data)
  );

  // Expand of level 1
  logic [6:0] output_release;

  bnr_expand1 #(
    .E1_DELAY (E1_DELAY)
  ) u_expand (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .output_start    (output_start),
    .output_row      (output_row_held),
    .output_last_row (output_last_row_held),
    .output_parity   (output_parity_held),
    .row_cycle_last  (row_cycle_last),
    .quarter_last    (quarter_last),
    .lookup_tag      (lookup_tag[6:5]),
    .lookup_slot     (lookup_slot[6:5]),
    .lookup_found    (lookup_found[6:5]),
    .request_valid   (request_r1_valid),
    .request_address (request_r1_address),
    .request_lane    (request_r1_lane),
    .read_valid      (read_valid),
    .read_lane       (read_lane),
    .read_data       (read_data),
    .release_mask    (output_release),
    .e1_valid        (e1_valid),
    .e1_quad         (e1_quad),
    .e1_sos          (e1_sos),
    .e1_eos          (e1_eos),
    .e1_sol          (e1_sol),
    .e1_eol          (e1_eol),
    .e1_parity       (e1_parity)
  );

  // Allocation and release
  assign allocate = g1_allocate || r1_allocate;
  assign allocate_tag = g1_allocate ? g1_allocate_tag : r1_allocate_tag;
  assign release_mask = window_release | output_release;

  // Pushes: G1 in phases 0 and 2, R1 in phase 1, G2 in phase 3
  always_comb begin
    push_valid = g1_push_valid || r1_push_valid || g2_push_valid;
    if (r1_push_valid) begin
      push_macro = r1_push_macro;
      push_address = r1_push_address;
      push_data = r1_push_data;
    end else if (g2_push_valid) begin
      push_macro = g2_push_macro;
      push_address = g2_push_address;
      push_data = g2_push_data;
    end else begin
      push_macro = g1_push_macro;
      push_address = g1_push_address;
      push_data = g1_push_data;
    end
  end

  // Checks
  always @(posedge clk) if (rst_n) begin
    assert (G1_DELAY % 2 == 0 && G1_DELAY >= 4)
      else $error("G1_DELAY must be even and at least 4");
    assert (4 * WINDOW_LEAD <= G1_DELAY && G1_DELAY <= 4 * WINDOW_LEAD + 2)
      else $error("WINDOW_LEAD does not suit G1_DELAY");
    assert (E1_DELAY <= 100)
      else $error("E1_DELAY above 100: bilateral pipeline too long");
    assert (!(g1_allocate && r1_allocate))
      else $error("G1 and R1 rows take a slot in one cycle");
    assert (!g1_push_valid || phase == 2'd0 || phase == 2'd2)
      else $error("G1 push off phases 0 and 2");
    assert (!r1_push_valid || phase == 2'd1)
      else $error("R1 push off phase 1");
    assert (!g2_push_valid || phase == 2'd3)
      else $error("G2 push off phase 3");
    assert (!(grid_run == 1'b0 && (g1_valid || period_start)))
      else $error("coarse activity outside the grid");
  end

  // The writer keys rows by row mod 16, and the window descriptor marks the stripe's last row
  logic unused;

  assign unused = ^{g1_last, g1_row[10:4], column[7:2]};

endmodule
