// Serrana-BNR top: stream in on the west edge, stream out on the east edge,
// settings ring and scan on the south edge.
module bnr #(
  parameter int NOISE_SEGMENTS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  input  logic [47:0] in_quad,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic        in_sos,
  input  logic        in_eos,

  output logic        out_valid,
  output logic [47:0] out_quad,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_sos,
  output logic        out_eos,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic        ring_busy,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import bnr_pkg::*;

  localparam int RING_LENGTH = ring_length(NOISE_SEGMENTS);
  localparam int CORING_BITS = coring_field_bits(NOISE_SEGMENTS);

  // Core reset
  logic core_reset_n;

  bnr_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_port (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_reset_n)
  );

  // Schedule clock, stopped at frozen edges
  logic schedule_clk;
  logic advance;
  logic hold_wait;
  logic hold_expired;

  bnr_schedule_clock u_schedule_clock (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .hold_wait    (hold_wait),
    .hold_expired (hold_expired),
    .schedule_clk (schedule_clk)
  );

  // Settings ring and active settings. The settings unit runs on the free clock, so that it
  // sees a dropped request and withdraws its acknowledge while the schedule is frozen; its copies
  // still come only at boundaries, which the schedule signals in cycles that advance.
  logic [RING_LENGTH-1:0]      shadow;
  logic                        request;
  logic                        acknowledge;
  logic [BLACK_FIELD_BITS-1:0] black;
  logic [BILATERAL_FIELD_BITS-1:0] bilateral;
  logic [CORING_BITS-1:0]      coring;
  logic                        bilateral_boundary;
  logic                        bilateral_parity;
  logic                        coring_boundary;
  logic                        coring_parity;

  bnr_ring #(
    .RING_LENGTH (RING_LENGTH)
  ) u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .ring_busy   (ring_busy),
    .shadow      (shadow),
    .request     (request),
    .acknowledge (acknowledge)
  );

  // Input register and schedule
  logic q_valid;
  logic q_sos;
  logic q_eos;
  logic q_sol;
  logic q_eol;
  logic accept;
  logic stripe_start;
  logic receive_parity;
  logic grid_run;
  logic [7:0] column;
  logic [8:0] width;
  logic [3:0] period_slot;
  logic period_start;
  logic reduce_active;
  logic [10:0] reduce_row;
  logic reduce_bottom;
  logic reduce_parity;
  logic window_active;
  logic window_second;
  logic [10:0] window_row;
  logic [10:0] window_last_row;
  logic window_parity;
  logic output_active;
  logic [11:0] output_row;
  logic [11:0] output_last_row;
  logic output_parity;
  logic idle;

  bnr_settings #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_settings (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .shadow             (shadow),
    .request            (request),
    .acknowledge        (acknowledge),
    .idle               (idle),
    .stripe_start       (stripe_start),
    .stripe_parity      (receive_parity),
    .bilateral_boundary (bilateral_boundary),
    .bilateral_parity   (bilateral_parity),
    .coring_boundary    (coring_boundary),
    .coring_parity      (coring_parity),
    .black              (black),
    .bilateral          (bilateral),
    .coring             (coring)
  );

  logic        g0_valid;
  logic [47:0] g0_quad;

  bnr_input u_input (
    .free_clk (core_clk),
    .clk      (schedule_clk),
    .rst_n    (core_reset_n),
    .in_valid (in_valid),
    .in_sos   (in_sos),
    .in_eos   (in_eos),
    .in_sol   (in_sol),
    .in_eol   (in_eol),
    .in_quad  (in_quad),
    .q_valid  (q_valid),
    .q_sos    (q_sos),
    .q_eos    (q_eos),
    .q_sol    (q_sol),
    .q_eol    (q_eol),
    .accept   (accept),
    .black    (black),
    .g0_valid (g0_valid),
    .g0_quad  (g0_quad)
  );

  bnr_line_sched u_sched (
    .clk             (schedule_clk),
    .rst_n           (core_reset_n),
    .q_valid         (q_valid),
    .q_sos           (q_sos),
    .q_eos           (q_eos),
    .q_eol           (q_eol),
    .hold_expired    (hold_expired),
    .advance         (advance),
    .hold_wait       (hold_wait),
    .accept          (accept),
    .stripe_start    (stripe_start),
    .receive_parity  (receive_parity),
    .grid_run        (grid_run),
    .column          (column),
    .width           (width),
    .period_slot     (period_slot),
    .period_start    (period_start),
    .reduce_active   (reduce_active),
    .reduce_row      (reduce_row),
    .reduce_bottom   (reduce_bottom),
    .reduce_parity   (reduce_parity),
    .window_active   (window_active),
    .window_second   (window_second),
    .window_row      (window_row),
    .window_last_row (window_last_row),
    .window_parity   (window_parity),
    .output_active   (output_active),
    .output_row      (output_row),
    .output_last_row (output_last_row),
    .output_parity   (output_parity),
    .idle            (idle)
  );

  // Level-0 bank and reduce
  logic        g1_valid;
  logic [6:0]  g1_column;
  logic [47:0] g1_quad;
  logic [10:0] g1_row;
  logic        g1_parity;
  logic        g1_last;
  logic        g0_out_valid;
  logic [47:0] g0_out_quad;

  bnr_level0 #(
    .E1_DELAY (E1_DELAY)
  ) u_level0 (
    .clk           (schedule_clk),
    .rst_n         (core_reset_n),
    .g0_valid      (g0_valid),
    .g0_quad       (g0_quad),
    .grid_run      (grid_run),
    .column        (column),
    .width         (width),
    .period_slot   (period_slot),
    .period_start  (period_start),
    .reduce_active (reduce_active),
    .reduce_row    (reduce_row),
    .reduce_bottom (reduce_bottom),
    .reduce_parity (reduce_parity),
    .output_active (output_active),
    .g1_valid      (g1_valid),
    .g1_column     (g1_column),
    .g1_quad       (g1_quad),
    .g1_row        (g1_row),
    .g1_parity     (g1_parity),
    .g1_last       (g1_last),
    .g0_out_valid  (g0_out_valid),
    .g0_out_quad   (g0_out_quad)
  );

  // Coarse levels
  logic        e1_valid;
  logic [47:0] e1_quad;
  logic        e1_sos;
  logic        e1_eos;
  logic        e1_sol;
  logic        e1_eol;
  logic        e1_parity;

  bnr_coarse #(
    .BILATERAL_PIPE (BILATERAL_PIPE),
    .G1_DELAY       (G1_DELAY)
  ) u_coarse (
    .clk                (schedule_clk),
    .rst_n              (core_reset_n),
    .grid_run           (grid_run),
    .column             (column),
    .width              (width),
    .period_start       (period_start),
    .window_active      (window_active),
    .window_second      (window_second),
    .window_row         (window_row),
    .window_last_row    (window_last_row),
    .window_parity      (window_parity),
    .output_active      (output_active),
    .output_row         (output_row),
    .output_last_row    (output_last_row),
    .output_parity      (output_parity),
    .g1_valid           (g1_valid),
    .g1_column          (g1_column),
    .g1_quad            (g1_quad),
    .g1_row             (g1_row),
    .g1_parity          (g1_parity),
    .g1_last            (g1_last),
    .e1_valid           (e1_valid),
    .e1_quad            (e1_quad),
    .e1_sos             (e1_sos),
    .e1_eos             (e1_eos),
    .e1_sol             (e1_sol),
    .e1_eol             (e1_eol),
    .e1_parity          (e1_parity),
    .bilateral_settings (bilateral),
    .bilateral_boundary (bilateral_boundary),
    .bilateral_parity   (bilateral_parity)
  );

  // Coring and output
  bnr_coring #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_coring (
    .free_clk        (core_clk),
    .clk             (schedule_clk),
    .rst_n           (core_reset_n),
    .advance         (advance),
    .e1_valid        (e1_valid),
    .e1_quad         (e1_quad),
    .g0_quad         (g0_out_quad),
    .first_quad      (e1_sos),
    .last_quad       (e1_eos),
    .row_first       (e1_sol),
    .row_last        (e1_eol),
    .stripe_parity   (e1_parity),
    .settings        (coring),
    .boundary        (coring_boundary),
    .boundary_parity (coring_parity),
    .out_valid       (out_valid),
    .out_quad        (out_quad),
    .out_sol         (out_sol),
    .out_eol         (out_eol),
    .out_sos         (out_sos),
    .out_eos         (out_eos)
  );

  // Scan chains are stitched after the floorplan; scan_out is rewired there.
  assign scan_out = '0;

endmodule
