// Stream input registers and CFA split. The input register runs on the free clock and the
// split on the schedule clock.
module bnr_input (
  input  logic free_clk,
  input  logic clk,
  input  logic rst_n,

  // Stream pins
  input  logic in_valid,
  input  logic in_sos,
  input  logic in_eos,
  input  logic in_sol,
  input  logic in_eol,
  input  logic [bnr_pkg::QUAD_BITS-1:0] in_quad,

  // Input register
  output logic q_valid,
  output logic q_sos,
  output logic q_eos,
  output logic q_sol,
  output logic q_eol,
  input  logic accept,

  // Black levels, plane p at [12p +: 12]
  input  logic [bnr_pkg::BLACK_FIELD_BITS-1:0] black,

  // G0 quad
  output logic g0_valid,
  output logic [bnr_pkg::QUAD_BITS-1:0] g0_quad
);

  localparam int PLANES = bnr_pkg::PLANES;
  localparam int SAMPLE_BITS = bnr_pkg::SAMPLE_BITS;
  localparam int QUAD_BITS = bnr_pkg::QUAD_BITS;

  logic [QUAD_BITS-1:0] q_quad;
  logic stage_valid;
  logic [QUAD_BITS-1:0] stage_quad;
  logic [QUAD_BITS-1:0] split_quad;

  // Input register at the pins
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_sos <= 1'b0;
      q_eos <= 1'b0;
      q_sol <= 1'b0;
      q_eol <= 1'b0;
    end else begin
      q_valid <= in_valid;
      q_sos <= in_sos;
      q_eos <= in_eos;
      q_sol <= in_sol;
      q_eol <= in_eol;
    end
  end

  always_ff @(posedge free_clk) begin
    q_quad <= in_quad;
  end

  // Second stage, accepted quads only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_quad <= q_quad;
  end

  // Black-level subtract, clamped at zero
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [SAMPLE_BITS:0] difference;
      difference = {1'b0, stage_quad[SAMPLE_BITS*plane +: SAMPLE_BITS]} - {1'b0, black[SAMPLE_BITS*plane +: SAMPLE_BITS]};
      split_quad[SAMPLE_BITS*plane +: SAMPLE_BITS] = difference[SAMPLE_BITS] ? '0 : difference[SAMPLE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
    end else begin
      g0_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    g0_quad <= split_quad;
  end

endmodule
