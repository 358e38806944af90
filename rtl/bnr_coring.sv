// Level-0 coring and the output registers.
// Each plane gets its threshold t from its own noise lookup, which reads the
// coring settings in one stage only, two cycles after the quad enters. The soft
// threshold out = E1 + sign(d) * max(|d| - t, 0), with d = G0 - E1, is formed
// as G0 - t or G0 + t when |d| > t and as E1 otherwise, so the last stage has
// one adder beside one compare. Markers travel with the quad. The output registers run on the
// free clock and take the markers only when the schedule clock pulses at the same edge, so a
// frozen edge gives a cycle with out_valid at 0.
module bnr_coring #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic free_clk,
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic e1_valid,
  input  logic [47:0] e1_quad,
  input  logic [47:0] g0_quad,
  input  logic first_quad,
  input  logic last_quad,
  input  logic row_first,
  input  logic row_last,
  input  logic stripe_parity,
  input  logic [bnr_pkg::coring_field_bits(NOISE_SEGMENTS)-1:0] settings,
  output logic boundary,
  output logic boundary_parity,
  output logic out_valid,
  output logic [47:0] out_quad,
  output logic out_sol,
  output logic out_eol,
  output logic out_sos,
  output logic out_eos
);

  import bnr_pkg::*;

  localparam int PLANE_SETTING_BITS = coring_plane_bits(NOISE_SEGMENTS);

  // Line stage whose E1 the lookups compare in their settings stage
  localparam int LOOKUP_STAGE = 2;

  // Stages of bnr_noise_lookup, mean to threshold register
  localparam int LOOKUP_PIPE = 5;

  // Latency, inputs to the out_* registers
  localparam int CORE_PIPE = LOOKUP_STAGE + LOOKUP_PIPE + 1;

  // Marker line, bit order valid, sos, eos, sol, eol
  logic [4:0] entry_markers;
  logic [4:0] marker_line [1:CORE_PIPE-1];

  assign entry_markers = {e1_valid, first_quad, last_quad, row_first, row_last} & {5{e1_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < CORE_PIPE; k++) begin
        marker_line[k] <= '0;
      end
    end else begin
      marker_line[1] <= entry_markers;
      for (int k = 2; k < CORE_PIPE; k++) begin
        marker_line[k] <= marker_line[k-1];
      end
    end
  end

  // Settings boundary
  // The quad waits one cycle in the entry stage before the lookups read the
  // settings, so the boundary pulse comes from a flop. The extra stage also lets
  // E1 be registered at both ends of its route to the lookups.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      boundary_parity <= 1'b0;
    end else begin
      boundary <= e1_valid & first_quad;
      boundary_parity <= stripe_parity;
    end
  end

  // E1 and G0 lines
  logic [QUAD_BITS-1:0] e1_line [1:CORE_PIPE-1];
  logic [QUAD_BITS-1:0] g0_line [1:CORE_PIPE-1];

  always_ff @(posedge clk) begin
    e1_line[1] <= e1_quad;
    g0_line[1] <= g0_quad;
    for (int k = 2; k < CORE_PIPE; k++) begin
      e1_line[k] <= e1_line[k-1];
      g0_line[k] <= g0_line[k-1];
    end
  end

  // Per plane lookup and soft threshold
  logic [QUAD_BITS-1:0] cored;

  for (genvar p = 0; p < PLANES; p++) begin : plane

    logic [15:0] threshold;

    bnr_noise_lookup #(
      .NOISE_SEGMENTS(NOISE_SEGMENTS)
    ) u_lookup (
      .clk(clk),
      .mean(e1_line[LOOKUP_STAGE][SAMPLE_BITS*p +: SAMPLE_BITS]),
      .settings(settings[PLANE_SETTING_BITS*p +: PLANE_SETTING_BITS]),
      .threshold(threshold)
    );

    // Detail magnitude and sign, alongside the threshold
    logic [SAMPLE_BITS-1:0] e1_early;
    logic [SAMPLE_BITS-1:0] g0_early;
    logic [SAMPLE_BITS-1:0] magnitude;
    logic negative;

    assign e1_early = e1_line[CORE_PIPE-2][SAMPLE_BITS*p +: SAMPLE_BITS];
    assign g0_early = g0_line[CORE_PIPE-2][SAMPLE_BITS*p +: SAMPLE_BITS];

    always_ff @(posedge clk) begin
      negative <= g0_early < e1_early;
      magnitude <= (g0_early < e1_early) ? e1_early - g0_early : g0_early - e1_early;
    end

    // Soft threshold
    // When |d| > t the result lies strictly between E1 and G0, so G0 - t or
    // G0 + t fits 12 bits and only the threshold's low bits enter the sum.
    logic [SAMPLE_BITS-1:0] e1_late;
    logic [SAMPLE_BITS-1:0] g0_late;
    logic outside;
    logic [SAMPLE_BITS-1:0] shrunk;

    assign e1_late = e1_line[CORE_PIPE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
    assign g0_late = g0_line[CORE_PIPE-1][SAMPLE_BITS*p +: SAMPLE_BITS];
    assign outside = (threshold[15:SAMPLE_BITS] == '0) && (magnitude > threshold[SAMPLE_BITS-1:0]);
    assign shrunk = negative ? g0_late + threshold[SAMPLE_BITS-1:0] : g0_late - threshold[SAMPLE_BITS-1:0];
    assign cored[SAMPLE_BITS*p +: SAMPLE_BITS] = outside ? shrunk : e1_late;

  end

  // Output registers
  logic [4:0] out_markers;

  assign out_markers = marker_line[CORE_PIPE-1] & {5{advance}};

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sos <= 1'b0;
      out_eos <= 1'b0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
      out_quad <= '0;
    end else begin
      out_valid <= out_markers[4];
      out_sos <= out_markers[3];
      out_eos <= out_markers[2];
      out_sol <= out_markers[1];
      out_eol <= out_markers[0];
      out_quad <= cored;
    end
  end

endmodule
