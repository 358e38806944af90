// Noise profile lookup and coring threshold for one plane.
// The first stage compares the local mean against every breakpoint, picks the
// highest segment whose breakpoint is at or below it (segment 0 if none) and
// registers that segment and the gain with the mean. The profile settings are
// read in that stage only, so a copy into them between two quads is clean.
// The next four stages form delta, the rounded slope product, sigma and the
// threshold t = (k0 * sigma + 8) >> 4.
module bnr_noise_lookup #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic clk,
  input  logic [bnr_pkg::SAMPLE_BITS-1:0] mean,
  input  logic [bnr_pkg::coring_plane_bits(NOISE_SEGMENTS)-1:0] settings,
  output logic [15:0] threshold
);

  import bnr_pkg::*;

  // Gain, then breakpoint, base and slope of each segment, from bit 0
  logic [SEGMENT_BITS-1:0] segment_word [NOISE_SEGMENTS];
  logic [GAIN_BITS-1:0] gain;

  always_comb begin
    for (int i = 0; i < NOISE_SEGMENTS; i++) begin
      segment_word[i] = settings[GAIN_BITS + i * SEGMENT_BITS +: SEGMENT_BITS];
    end
  end

  assign gain = settings[GAIN_BITS-1:0];

  // Breakpoint compares
  logic [NOISE_SEGMENTS-1:0] at_or_above;

  always_comb begin
    for (int i = 0; i < NOISE_SEGMENTS; i++) begin
      at_or_above[i] = mean >= segment_word[i][BREAKPOINT_BITS-1:0];
    end
  end

  // Highest segment at or below the mean, one-hot
  logic [NOISE_SEGMENTS-1:0] chosen;

  always_comb begin
    chosen[0] = ~|(at_or_above >> 1);
    for (int i = 1; i < NOISE_SEGMENTS; i++) begin
      chosen[i] = at_or_above[i] & ~|(at_or_above >> (i + 1));
    end
  end

  // Segment select
  logic [SEGMENT_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < NOISE_SEGMENTS; i++) begin
      selected = selected | (segment_word[i] & {SEGMENT_BITS{chosen[i]}});
    end
  end

  // Stage 1: selected segment with the mean
  logic [SAMPLE_BITS-1:0] mean_1;
  logic [BREAKPOINT_BITS-1:0] breakpoint_1;
  logic [BASE_BITS-1:0] base_1;
  logic signed [SLOPE_BITS-1:0] slope_1;
  logic [GAIN_BITS-1:0] gain_1;

  always_ff @(posedge clk) begin
    mean_1 <= mean;
    breakpoint_1 <= selected[BREAKPOINT_BITS-1:0];
    base_1 <= selected[BREAKPOINT_BITS +: BASE_BITS];
    slope_1 <= selected[BREAKPOINT_BITS + BASE_BITS +: SLOPE_BITS];
    gain_1 <= gain;
  end

  // Stage 2: delta = max(e - b, 0)
  logic [SAMPLE_BITS:0] difference;
  logic [SAMPLE_BITS-1:0] delta_2;
  logic [BASE_BITS-1:0] base_2;
  logic signed [SLOPE_BITS-1:0] slope_2;
  logic [GAIN_BITS-1:0] gain_2;

  assign difference = {1'b0, mean_1} - {1'b0, breakpoint_1};

  always_ff @(posedge clk) begin
    delta_2 <= difference[SAMPLE_BITS] ? '0 : difference[SAMPLE_BITS-1:0];
    base_2 <= base_1;
    slope_2 <= slope_1;
    gain_2 <= gain_1;
  end

  // Stage 3: (m * delta + 32) >>> 6
  logic signed [SAMPLE_BITS:0] delta_signed;
  logic signed [13:0] scaled;
  logic [5:0] unused_fraction;
  logic signed [13:0] scaled_3;
  logic [BASE_BITS-1:0] base_3;
  logic [GAIN_BITS-1:0] gain_3;

  // m * delta + 32 stays within +-2^19, so 20 bits hold it exactly
  assign delta_signed = {1'b0, delta_2};
  assign {scaled, unused_fraction} = slope_2 * delta_signed + 20'sd32;

  always_ff @(posedge clk) begin
    scaled_3 <= scaled;
    base_3 <= base_2;
    gain_3 <= gain_2;
  end

  // Stage 4: sigma = clamp(v + scaled, 0, 4095)
  logic signed [14:0] base_signed;
  logic signed [14:0] level;
  logic [SAMPLE_BITS-1:0] sigma_4;
  logic [GAIN_BITS-1:0] gain_4;

  assign base_signed = {3'b000, base_3};
  assign level = base_signed + scaled_3;

  always_ff @(posedge clk) begin
    if (level[14]) begin
      sigma_4 <= '0;
    end else if (|level[13:12]) begin
      sigma_4 <= '1;
    end else begin
      sigma_4 <= level[11:0];
    end
    gain_4 <= gain_3;
  end

  // Stage 5: t = (k0 * sigma + 8) >> 4
  logic [15:0] weighted;
  logic [3:0] unused_rounding;

  assign {weighted, unused_rounding} = gain_4 * sigma_4 + 20'd8;

  always_ff @(posedge clk) begin
    threshold <= weighted;
  end

endmodule
