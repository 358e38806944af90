// Level-1 bilateral filter, one plane sample a cycle, with the four planes sharing the datapath.
// Each place of the 3x3 D1 window is weighted by the spatial kernel times the plane's range table
// entry, picked by its shifted absolute difference to the centre. The weighted sum is divided by
// the weight sum through a normalised reciprocal, and the result is added to E2 and clamped.
// Both multiplies are summed as radix-4 Booth rows in carry-save form, which are compressed in
// one stage and added in a later one.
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

  localparam int BILATERAL_PIPE = 9;
  localparam int PLACES = 9;
  localparam int CENTRE = 4;
  localparam int NEIGHBOURS = 8;
  localparam int PLANE_BITS = bnr_pkg::BILATERAL_PLANE_BITS;
  localparam int SHIFT_BITS = bnr_pkg::RANGE_SHIFT_BITS;
  localparam int TABLE_BITS = PLANE_BITS - SHIFT_BITS;

  // Stage that adds E2, counted from 1 at the distance stage
  localparam int E2_STAGE = 7;

  // Window place of neighbour k, skipping the centre
  function automatic int place_of(int neighbour);
    return neighbour < CENTRE ? neighbour : neighbour + 1;
  endfunction

  // Spatial weight (1 2 1) x (1 2 1) as a left shift
  function automatic int spatial_shift(int place);
    return int'(place / 3 == 1) + int'(place % 3 == 1);
  endfunction

  // Carry-save rows
  // Every adder tree of the datapath fits one array of rows. Rows in use sit at the bottom and
  // the others are zero, so one level of 3:2 compressors leaves the rows in use at the bottom.
  localparam int TREE_ROWS = 46;
  localparam int TREE_BITS = 35;

  typedef logic [TREE_ROWS-1:0][TREE_BITS-1:0] tree_t;

  function automatic tree_t compress(tree_t rows);
    tree_t next;
    next = '0;
    for (int group = 0; group < TREE_ROWS / 3; group++) begin
      next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                             | (rows[3 * group] & rows[3 * group + 2])
                             | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    for (int rest = 0; rest < TREE_ROWS % 3; rest++) begin
      next[2 * (TREE_ROWS / 3) + rest] = rows[3 * (TREE_ROWS / 3) + rest];
    end
    return next;
  endfunction

  // Radix-4 Booth digits
  // A row is the digit times a signed value, with the value sign-extended to the tree width and
  // the row cut to sign_bit + 1 bits. A negative digit inverts the row and leaves its +1, returned
  // in the top bit, to a free low bit of the next row. The row's sign bit is inverted in place of
  // a sign extension, which adds 2^sign_bit that a bias row takes off again.
  localparam int DIGITS = 5;

  function automatic logic [TREE_BITS:0] booth_row(logic [TREE_BITS-1:0] value, logic [2:0] bits, int sign_bit);
    logic negative;
    logic one;
    logic two;
    logic [TREE_BITS-1:0] row;
    negative = bits[2];
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    row = (({TREE_BITS{one}} & value) | ({TREE_BITS{two}} & (value << 1))) ^ {TREE_BITS{negative}};
    row &= (TREE_BITS'(1) << (sign_bit + 1)) - TREE_BITS'(1);
    row[sign_bit] = ~row[sign_bit];
    return {negative, row};
  endfunction

  // Sample markers
  logic [BILATERAL_PIPE-1:0] valid_pipe;
  logic [BILATERAL_PIPE-1:0][1:0] plane_pipe;
  logic [BILATERAL_PIPE-1:0][7:0] tag_pipe;
  logic [E2_STAGE-2:0][11:0] e2_pipe;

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
    e2_pipe <= {e2_pipe[E2_STAGE-3:0], sample_e2};
  end

  // The settings unit copies at the end of this cycle, so the first sample of the stripe
  // meets the new settings in stage 2 one cycle later.
  assign boundary = sample_valid & sample_first;
  assign boundary_parity = sample_parity;

  // Stage 1: absolute differences to the centre
  // The plane is also held one-hot for the table pick, which keeps the wide table mux off the
  // plane register that selects the range shift.
  logic [NEIGHBOURS-1:0][12:0] distance;
  logic [bnr_pkg::PLANES-1:0] plane_select;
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
    plane_select <= bnr_pkg::PLANES'(1) << sample_plane;
    window_stage1 <= sample_window;
  end

  // Stage 2: plane settings and range indices
  // This is the only stage that reads the settings, so a copy between two samples changes
  // whole samples. The plane's table is held for the pick in stage 3.
  logic [bnr_pkg::PLANES-1:0][PLANE_BITS-1:0] plane_fields;
  logic [SHIFT_BITS-1:0] range_shift;
  logic [TABLE_BITS-1:0] plane_table;
  logic [NEIGHBOURS-1:0][3:0] range_index;
  logic [bnr_pkg::RANGE_ENTRIES-1:0][7:0] range_table;
  logic [PLACES-1:0][12:0] window_stage2;

  assign plane_fields = settings;
  assign range_shift = plane_fields[plane_pipe[0]][SHIFT_BITS-1:0];

  always_comb begin
    plane_table = '0;
    for (int plane = 0; plane < bnr_pkg::PLANES; plane++) begin
      plane_table |= plane_fields[plane][PLANE_BITS-1:SHIFT_BITS] & {TABLE_BITS{plane_select[plane]}};
    end
  end

  function automatic logic [3:0] index_of(logic [12:0] difference, logic [SHIFT_BITS-1:0] shift);
    logic [12:0] shifted;
    shifted = difference >> shift;
    return shifted > 13'd15 ? 4'd15 : 4'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBOURS; k++) begin
      range_index[k] <= index_of(distance[k], range_shift);
    end
    range_table <= plane_table;
    window_stage2 <= window_stage1;
  end

  // Stage 3: range weights and weight sum rows
  logic [PLACES-1:0][7:0] weight_pick;
  tree_t weight_tree;
  logic [PLACES-1:0][7:0] range_weight;
  logic [1:0][11:0] weight_rows;
  logic [PLACES-1:0][12:0] window_stage3;

  always_comb begin
    for (int k = 0; k < NEIGHBOURS; k++) begin
      weight_pick[place_of(k)] = range_table[range_index[k]];
    end
    weight_pick[CENTRE] = range_table[0];
  end

  // 9 rows to 2 in four levels
  always_comb begin
    weight_tree = '0;
    for (int place = 0; place < PLACES; place++) begin
      weight_tree[place] = TREE_BITS'(weight_pick[place]) << spatial_shift(place);
    end
    for (int level = 0; level < 4; level++) begin
      weight_tree = compress(weight_tree);
    end
  end

  always_ff @(posedge clk) begin
    range_weight <= weight_pick;
    for (int row = 0; row < 2; row++) begin
      weight_rows[row] <= weight_tree[row][11:0];
    end
    window_stage3 <= window_stage2;
  end

  // Stage 4: numerator rows to seven, weight sum and its leading zeros
  // A weight gives four digits from -2 to 2 and a top digit of 0 or 1, each a row of 14 bits.
  // The weight sum is at most 4080, 12 bits.
  function automatic logic [24:0] numerator_bias();
    logic [24:0] total;
    total = '0;
    for (int place = 0; place < PLACES; place++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total -= 25'(1) << (13 + 2 * digit + spatial_shift(place));
      end
    end
    return total;
  endfunction

  localparam logic [24:0] NUMERATOR_BIAS = numerator_bias();

  tree_t numerator_tree;
  logic [6:0][24:0] numerator_rows;
  logic [11:0] weight_total;
  logic [11:0] weight_sum;
  logic [3:0] leading;

  // 46 rows to 7 in five levels
  always_comb begin
    logic [2 * DIGITS:0] weight_bits;
    logic [TREE_BITS:0] row;
    numerator_tree = '0;
    numerator_tree[0] = TREE_BITS'(NUMERATOR_BIAS);
    for (int place = 0; place < PLACES; place++) begin
      weight_bits = {2'b00, range_weight[place], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        row = booth_row(TREE_BITS'(signed'(window_stage3[place])), weight_bits[2 * digit +: 3], 13);
        numerator_tree[1 + DIGITS * place + digit] |= row[TREE_BITS-1:0] << (2 * digit + spatial_shift(place));
        if (digit < DIGITS - 1) begin
          numerator_tree[2 + DIGITS * place + digit][2 * digit + spatial_shift(place)] = row[TREE_BITS];
        end
      end
    end
    for (int level = 0; level < 5; level++) begin
      numerator_tree = compress(numerator_tree);
    end
  end

  // A zero sum keeps count 0. Its numerator is zero as well, so the result is E2.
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

  assign weight_total = weight_rows[0] + weight_rows[1];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 7; row++) begin
      numerator_rows[row] <= numerator_tree[row][24:0];
    end
    weight_sum <= weight_total;
    leading <= leading_zeros(weight_total);
  end

  // Stage 5: numerator to two rows, normalised by the weight sum's leading zeros
  // The shift applies to both rows, because (a + b) << lz equals (a << lz) + (b << lz) modulo 2^25.
  tree_t scaled_tree;
  logic [1:0][24:0] scaled_rows;
  logic [7:0] norm_index;

  // 7 rows to 2 in four levels
  always_comb begin
    scaled_tree = '0;
    for (int row = 0; row < 7; row++) begin
      scaled_tree[row] = TREE_BITS'(numerator_rows[row]);
    end
    for (int level = 0; level < 4; level++) begin
      scaled_tree = compress(scaled_tree);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      scaled_rows[row] <= scaled_tree[row][24:0] << leading;
    end
    norm_index <= 8'((weight_sum << leading) >> 3);
  end

  // Stage 6: scaled numerator and reciprocal
  // The scaled numerator stays below 2^24 in magnitude, because the numerator is at most 4096
  // times the weight sum and the normalised sum is below 4096.
  logic [7:0] fraction;
  logic signed [24:0] scaled;
  logic [7:0] reciprocal;

  bnr_reciprocal u_reciprocal (
    .index(norm_index),
    .fraction(fraction)
  );

  always_ff @(posedge clk) begin
    scaled <= scaled_rows[0] + scaled_rows[1];
    reciprocal <= fraction;
  end

  // Stage 7: scaled numerator times the reciprocal, the rounding bit and E2, to two rows
  // The reciprocal is 256 plus its fraction, which gives four digits and a top digit of 1 or 2,
  // each a row of 26 bits. E2 is added as E2 * 2^20, so that bits 34:20 of the total give
  // E2 + B1. The total lies within +-2^34, 35 bits.
  function automatic logic [34:0] product_bias();
    logic [34:0] total;
    total = 35'(1) << 19;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= 35'(1) << (25 + 2 * digit);
    end
    return total;
  endfunction

  localparam logic [34:0] PRODUCT_BIAS = product_bias();

  tree_t product_tree;
  logic [1:0][34:0] product_rows;

  // 7 rows to 2 in four levels
  always_comb begin
    logic [2 * DIGITS:0] factor_bits;
    logic [TREE_BITS:0] row;
    product_tree = '0;
    product_tree[0] = TREE_BITS'(PRODUCT_BIAS);
    product_tree[1] = TREE_BITS'(e2_pipe[E2_STAGE-2]) << 20;
    factor_bits = {2'b01, reciprocal, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = booth_row(TREE_BITS'(scaled), factor_bits[2 * digit +: 3], 25);
      product_tree[2 + digit] |= row[TREE_BITS-1:0] << (2 * digit);
      if (digit < DIGITS - 1) begin
        product_tree[3 + digit][2 * digit] = row[TREE_BITS];
      end
    end
    for (int level = 0; level < 4; level++) begin
      product_tree = compress(product_tree);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      product_rows[row] <= product_tree[row];
    end
  end

  // Stage 8: E2 + B1 with B1 rounded half up, as the sum of bits 34:20 and the carry into bit 20
  // B1 is left unclamped, because clamping E2 + B1 to 0..4095 gives the same R1 for E2 in 0..4095.
  // B1 lies within +-8174, so E2 + B1 fits 15 bits.
  logic low_carry;
  logic [14:0] high_sum;

  always_ff @(posedge clk) begin
    low_carry <= 1'((21'(product_rows[0][19:0]) + 21'(product_rows[1][19:0])) >> 20);
    high_sum <= product_rows[0][34:20] + product_rows[1][34:20];
  end

  // Stage 9: R1 = clamp(E2 + B1, 0, 4095)
  logic signed [14:0] level;

  assign level = signed'(high_sum + 15'(low_carry));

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

  // Checks
  always @(posedge clk) begin
    assert (BILATERAL_PIPE == bnr_pkg::BILATERAL_PIPE)
      else $error("bilateral latency %0d differs from the schedule's %0d", BILATERAL_PIPE, bnr_pkg::BILATERAL_PIPE);
  end

endmodule
