// Level-1 bilateral filter, one plane sample a cycle, with the four planes sharing the datapath.
// Each place of the 3x3 D1 window is weighted by the spatial kernel times the plane's range table
// entry, picked by its shifted absolute difference to the centre. The weighted sum is divided by
// the weight sum through a normalised reciprocal, and the result is added to E2 and clamped.
module bnr_bilateral (
  input  logic clk,
  input  logic rst_n,
  input  logic sample_valid,
  input  logic [1:0] sample_plane,
  input  logic [8:0][12:0] sample_window,
  input  logic [11:0] sample_e2,
  input  logic [7:0] sample_tag,
  input  logic sample_first,
  input  logic sample_parity,
  input  logic [bnr_pkg::BILATERAL_FIELD_BITS-1:0] settings,
  output logic result_valid,
  output logic [1:0] result_plane,
  output logic [11:0] result_r1,
  output logic [7:0] result_tag,
  output logic boundary,
  output logic boundary_parity
);

  localparam int BILATERAL_PIPE = 8;
  localparam int PLACES = 9;
  localparam int CENTRE = 4;
  localparam int NEIGHBOURS = 8;
  localparam int PLANE_BITS = bnr_pkg::BILATERAL_PLANE_BITS;
  localparam int SHIFT_BITS = bnr_pkg::RANGE_SHIFT_BITS;

  // Window place of neighbour k, skipping the centre
  function automatic int place_of(int neighbour);
    return neighbour < CENTRE ? neighbour : neighbour + 1;
  endfunction

  // Spatial weight (1 2 1) x (1 2 1) as a left shift
  function automatic int spatial_shift(int place);
    return int'(place / 3 == 1) + int'(place % 3 == 1);
  endfunction

  // Sample markers
  logic [BILATERAL_PIPE-1:0] valid_pipe;
  logic [BILATERAL_PIPE-1:0][1:0] plane_pipe;
  logic [BILATERAL_PIPE-1:0][7:0] tag_pipe;
  logic [BILATERAL_PIPE-2:0][11:0] e2_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[BILATERAL_PIPE-2:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    plane_pipe <= {plane_pipe[BILATERAL_PIPE-2:0], sample_plane};
    tag_pipe <= {tag_pipe[BILATERAL_PIPE-2:0], sample_tag};
    e2_pipe <= {e2_pipe[BILATERAL_PIPE-3:0], sample_e2};
  end

  // The settings unit copies at the end of this cycle, so the first sample of the stripe
  // meets the new settings in the weight-pick stage one cycle later.
  assign boundary = sample_valid & sample_first;
  assign boundary_parity = sample_parity;

  // Stage 1: absolute differences to the centre
  logic [NEIGHBOURS-1:0][12:0] distance;
  logic [PLACES-1:0][12:0] window_stage1;

  function automatic logic [12:0] absolute_difference(logic signed [12:0] sample, logic signed [12:0] centre);
    logic signed [13:0] difference;
    difference = 14'(sample) - 14'(centre);
    return difference < 0 ? 13'(-difference) : 13'(difference);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBOURS; k++) begin
      distance[k] <= absolute_difference(sample_window[place_of(k)], sample_window[CENTRE]);
    end
    window_stage1 <= sample_window;
  end

  // Stage 2: plane settings, range index and table pick
  // This is the only stage that reads the settings, so a copy between two samples changes
  // whole samples.
  logic [bnr_pkg::PLANES-1:0][PLANE_BITS-1:0] plane_fields;
  logic [PLANE_BITS-1:0] plane_settings;
  logic [SHIFT_BITS-1:0] range_shift;
  logic [bnr_pkg::RANGE_ENTRIES-1:0][7:0] range_table;
  logic [PLACES-1:0][7:0] range_weight;
  logic [PLACES-1:0][12:0] window_stage2;

  assign plane_fields = settings;
  assign plane_settings = plane_fields[plane_pipe[0]];
  assign range_shift = plane_settings[SHIFT_BITS-1:0];
  assign range_table = plane_settings[PLANE_BITS-1:SHIFT_BITS];

  function automatic logic [3:0] range_index(logic [12:0] difference, logic [SHIFT_BITS-1:0] shift);
    logic [12:0] shifted;
    shifted = difference >> shift;
    return shifted > 13'd15 ? 4'd15 : 4'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBOURS; k++) begin
      range_weight[place_of(k)] <= range_table[range_index(distance[k], range_shift)];
    end
    range_weight[CENTRE] <= range_table[0];
    window_stage2 <= window_stage1;
  end

  // Stage 3: weighted samples and weight sum
  logic [PLACES-1:0][20:0] product;
  logic [11:0] weight_sum;

  function automatic logic [20:0] weighted(logic [7:0] weight, logic signed [12:0] sample);
    logic signed [8:0] factor;
    factor = signed'({1'b0, weight});
    return 21'(factor) * 21'(sample);
  endfunction

  function automatic logic [11:0] total_weight(logic [PLACES-1:0][7:0] weights);
    logic [11:0] total;
    total = '0;
    for (int place = 0; place < PLACES; place++) begin
      total += 12'(weights[place]) << spatial_shift(place);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      product[place] <= weighted(range_weight[place], window_stage2[place]);
    end
    weight_sum <= total_weight(range_weight);
  end

  // Stage 4: numerator and weight sum normalisation
  logic signed [24:0] numerator;
  logic [3:0] leading;
  logic [7:0] norm_index;

  function automatic logic signed [24:0] total_product(logic [PLACES-1:0][20:0] products);
    logic signed [24:0] total;
    total = '0;
    for (int place = 0; place < PLACES; place++) begin
      total += 25'(signed'(products[place])) <<< spatial_shift(place);
    end
    return total;
  endfunction

  // A zero sum keeps count 0; its numerator is zero as well, so the result is zero anyway.
  function automatic logic [3:0] leading_zeros(logic [11:0] value);
    logic [3:0] count;
    count = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (value[position]) begin
        count = 4'(11 - position);
      end
    end
    return count;
  endfunction

  logic [3:0] weight_zeros;
  logic [11:0] weight_norm;

  always_comb begin
    weight_zeros = leading_zeros(weight_sum);
    weight_norm = weight_sum << weight_zeros;
  end

  always_ff @(posedge clk) begin
    numerator <= total_product(product);
    leading <= weight_zeros;
    norm_index <= 8'(weight_norm >> 3);
  end

  // Stage 5: reciprocal and normalised numerator
  // The shifted numerator stays below 2^24 in magnitude, because the numerator is at most 4096
  // times the weight sum and the normalised sum is below 4096.
  logic [7:0] fraction;
  logic [7:0] reciprocal;
  logic signed [24:0] scaled;

  bnr_reciprocal u_reciprocal (
    .index(norm_index),
    .fraction(fraction)
  );

  always_ff @(posedge clk) begin
    reciprocal <= fraction;
    scaled <= numerator <<< leading;
  end

  // Stage 6: scaled numerator times the reciprocal, as two partial products
  // The reciprocal is 256 + 16 high + low, with its top bit restored in the high factor.
  logic signed [28:0] product_low;
  logic signed [29:0] product_high;

  always_ff @(posedge clk) begin
    product_low <= 29'(scaled) * 29'(signed'({1'b0, reciprocal[3:0]}));
    product_high <= 30'(scaled) * 30'(signed'({2'b01, reciprocal[7:4]}));
  end

  // Stage 7: round half up and shift
  // B1 is left unclamped, because clamping E2 + B1 to 0..4095 gives the same R1 for E2 in 0..4095.
  // The quotient lies within +-8174.
  logic signed [33:0] rounded;
  logic signed [13:0] quotient;

  always_comb begin
    rounded = (34'(product_high) <<< 4) + 34'(product_low) + 34'(1 << 19);
  end

  always_ff @(posedge clk) begin
    quotient <= 14'(rounded >>> 20);
  end

  // Stage 8: R1 = clamp(E2 + B1, 0, 4095)
  logic signed [14:0] level;

  always_comb begin
    level = signed'(15'(e2_pipe[BILATERAL_PIPE-2])) + 15'(quotient);
  end

  always_ff @(posedge clk) begin
    if (level < 0) begin
      result_r1 <= '0;
    end else if (level > 15'sd4095) begin
      result_r1 <= 12'd4095;
    end else begin
      result_r1 <= 12'(level);
    end
  end

  assign result_valid = valid_pipe[BILATERAL_PIPE-1];
  assign result_plane = plane_pipe[BILATERAL_PIPE-1];
  assign result_tag = tag_pipe[BILATERAL_PIPE-1];

endmodule
