// Expand of level 1 for output row y. Columns 2P and 2P + 1 of R1 rows y / 2 and, for odd y,
// (y + 1) / 2 are asked for in one frame, summed vertically, and interpolated horizontally
// into E1 quads 4P .. 4P + 3, which leave in cycle x + E1_DELAY of period y + 10. The row at
// H/2 reads H/2 - 2, and so does column W/2. The R1 rows read for the last time are released
// when the row's first reads are picked.
module bnr_expand1 #(
  parameter int E1_DELAY = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,

  // Output row descriptor, registered at the unit boundary: valid from the row's second cycle
  input  logic             output_start,
  input  logic [11:0]      output_row,
  input  logic [11:0]      output_last_row,
  input  logic             output_parity,

  // Stripe width
  input  logic [8:0]       row_cycle_last,
  input  logic [5:0]       quarter_last,

  // Slot lookups of the R1 rows
  output logic [1:0][5:0]  lookup_tag,
  input  logic [1:0][2:0]  lookup_slot,
  input  logic [1:0]       lookup_found,

  // Requests of the frame, per macro
  output logic [3:0]       request_valid,
  output logic [3:0][7:0]  request_address,
  output logic [3:0][3:0]  request_lane,

  // Read data
  input  logic [3:0]       read_valid,
  input  logic [3:0][3:0]  read_lane,
  input  logic [3:0][47:0] read_data,

  // R1 rows that no later output row reads
  output logic [6:0]       release_mask,

  // E1 stream
  output logic             e1_valid,
  output logic [47:0]      e1_quad,
  output logic             e1_sos,
  output logic             e1_eos,
  output logic             e1_sol,
  output logic             e1_eol,
  output logic             e1_parity
);

  // Step offsets in cycles from the row start
  localparam int REQUEST_OFFSET = E1_DELAY - 15;
  localparam int SUM_OFFSET = E1_DELAY - 6;
  localparam int OUTPUT_OFFSET = E1_DELAY - 1;

  localparam logic [3:0] LANE_UPPER_EVEN = 4'd8;
  localparam logic [3:0] LANE_UPPER_ODD = 4'd9;
  localparam logic [3:0] LANE_LOWER_EVEN = 4'd10;
  localparam logic [3:0] LANE_LOWER_ODD = 4'd11;

  // Cycles since the row's first cycle
  logic [6:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (output_start) begin
      delay <= 7'd2;
    end else if (delay != 7'd0 && delay != 7'd127) begin
      delay <= delay + 7'd1;
    end
  end

  // Row descriptor
  logic        odd;
  logic        first_row;
  logic        last_row;
  logic        keep_upper;
  logic        parity;
  logic [3:0]  upper_row;
  logic [3:0]  lower_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      first_row <= 1'b0;
      last_row <= 1'b0;
      keep_upper <= 1'b0;
      parity <= 1'b0;
      upper_row <= '0;
    end else if (output_start) begin
      odd <= output_row[0];
      first_row <= output_row == 12'd0;
      last_row <= output_row == output_last_row;
      keep_upper <= output_row + 12'd2 == output_last_row;
      parity <= output_parity;
      upper_row <= output_row[4:1];
    end
  end

  assign lower_row = last_row ? upper_row - 4'd1 : upper_row + 4'd1;

  always_comb begin
    lookup_tag[0] = {1'b1, parity, upper_row};
    lookup_tag[1] = {1'b1, parity, lower_row};
  end

  logic            lookup_step;
  logic [1:0][2:0] row_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_step <= 1'b0;
    end else begin
      lookup_step <= output_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_step) begin
      row_slot <= lookup_slot;
    end
  end

  // Requests, one column pair a frame
  logic       request_start;
  logic       request_active;
  logic [8:0] request_count;
  logic       request_odd;
  logic       request_upper_odd;
  logic       request_release_upper;
  logic       request_release_lower;
  logic [1:0][2:0] request_slot;
  logic [5:0] pair;
  logic       upper_pair;
  logic       frame_tick;
  logic [1:0] request_flags_unused;

  assign request_start = delay == 7'(REQUEST_OFFSET - 1);

  bnr_stage_timer u_request_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (request_start),
    .last_count  (row_cycle_last),
    .last_index  ({1'b0, quarter_last}),
    .active      (request_active),
    .count       (request_count),
    .index_first (request_flags_unused[0]),
    .index_last  (request_flags_unused[1])
  );

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_odd <= odd;
      request_upper_odd <= upper_row[0];
      request_slot <= row_slot;
      request_release_upper <= odd && !keep_upper;
      request_release_lower <= last_row;
    end
  end

  // Columns 2P and 2P + 1 of R1 row r lie on macros 2a and 2a + 1, a = (P + r) mod 2, so the two
  // rows of an odd output row take the two macro pairs
  assign pair = request_count[7:2];
  assign upper_pair = pair[0] ^ request_upper_odd;
  assign frame_tick = phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else if (frame_tick) begin
      for (int m = 0; m < 4; m++) begin
        request_valid[m] <= request_active && (request_odd || (m >= 2) == upper_pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_tick) begin
      for (int m = 0; m < 4; m++) begin
        if ((m >= 2) == upper_pair) begin
          request_address[m] <= {request_slot[0], pair[5:1]};
          request_lane[m] <= (m % 2 == 1) ? LANE_UPPER_ODD : LANE_UPPER_EVEN;
        end else begin
          request_address[m] <= {request_slot[1], pair[5:1]};
          request_lane[m] <= (m % 2 == 1) ? LANE_LOWER_ODD : LANE_LOWER_EVEN;
        end
      end
    end
  end

  // Release when the row's first reads are picked
  always_comb begin
    release_mask = '0;
    if (request_active && request_count == 9'd3) begin
      if (request_release_upper) begin
        release_mask[request_slot[0]] = 1'b1;
      end
      if (request_release_lower) begin
        release_mask[request_slot[1]] = 1'b1;
      end
    end
  end

  // Lane registers
  logic [47:0] upper_even;
  logic [47:0] upper_odd;
  logic [47:0] lower_even;
  logic [47:0] lower_odd;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_valid[m] && read_lane[m] == LANE_UPPER_EVEN) begin
        upper_even <= read_data[m];
      end
      if (read_valid[m] && read_lane[m] == LANE_UPPER_ODD) begin
        upper_odd <= read_data[m];
      end
      if (read_valid[m] && read_lane[m] == LANE_LOWER_EVEN) begin
        lower_even <= read_data[m];
      end
      if (read_valid[m] && read_lane[m] == LANE_LOWER_ODD) begin
        lower_odd <= read_data[m];
      end
    end
  end

  // Vertical sums of the pair, in phase 2 when the four words are all held
  logic       sum_start;
  logic       sum_odd;
  logic [1:0][3:0][12:0] vertical_next;
  logic [1:0][3:0][12:0] vertical_current;
  logic [1:0][3:0][12:0] vertical_previous;

  assign sum_start = delay == 7'(SUM_OFFSET - 1);

  always_ff @(posedge clk) begin
    if (sum_start) begin
      sum_odd <= request_odd;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (sum_odd) begin
        vertical_next[0][p] = 13'(upper_even[12 * p +: 12]) + 13'(lower_even[12 * p +: 12]);
        vertical_next[1][p] = 13'(upper_odd[12 * p +: 12]) + 13'(lower_odd[12 * p +: 12]);
      end else begin
        vertical_next[0][p] = {upper_even[12 * p +: 12], 1'b0};
        vertical_next[1][p] = {upper_odd[12 * p +: 12], 1'b0};
      end
    end
  end

  // Column 2P + 2 of frame P is the first column of the next pair
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      vertical_current <= vertical_next;
      vertical_previous <= vertical_current;
    end
  end

  // Horizontal interpolation, one quad a cycle
  logic       output_start_step;
  logic       output_active;
  logic [8:0] output_count;
  logic       output_first_row;
  logic       output_last;
  logic       output_parity_held;
  logic [1:0] quad;
  logic       right_edge;
  logic [3:0][12:0] left;
  logic [3:0][12:0] right;
  logic [3:0][11:0] expanded;
  logic       output_flags_unused;

  assign output_start_step = delay == 7'(OUTPUT_OFFSET - 1);

  bnr_stage_timer u_output_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (output_start_step),
    .last_count  (row_cycle_last),
    .last_index  ({1'b0, quarter_last}),
    .active      (output_active),
    .count       (output_count),
    .index_first (output_flags_unused),
    .index_last  (right_edge)
  );

  always_ff @(posedge clk) begin
    if (output_start_step) begin
      output_first_row <= first_row;
      output_last <= last_row;
      output_parity_held <= parity;
    end
  end

  assign quad = output_count[1:0];

  always_comb begin
    case (quad)
      2'd0: begin
        left = vertical_previous[0];
        right = vertical_previous[0];
      end
      2'd1: begin
        left = vertical_previous[0];
        right = vertical_previous[1];
      end
      2'd2: begin
        left = vertical_previous[1];
        right = vertical_previous[1];
      end
      default: begin
        left = vertical_previous[1];
        right = right_edge ? vertical_previous[0] : vertical_current[0];
      end
    endcase
    for (int p = 0; p < 4; p++) begin
      expanded[p] = 12'((14'(left[p]) + 14'(right[p]) + 14'd2) >> 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_sos <= 1'b0;
      e1_eos <= 1'b0;
      e1_sol <= 1'b0;
      e1_eol <= 1'b0;
      e1_parity <= 1'b0;
    end else begin
      e1_valid <= output_active;
      e1_sol <= output_active && output_count == 9'd0;
      e1_eol <= output_active && output_count == row_cycle_last;
      e1_sos <= output_active && output_first_row && output_count == 9'd0;
      e1_eos <= output_active && output_last && output_count == row_cycle_last;
      e1_parity <= output_parity_held;
    end
  end

  always_ff @(posedge clk) begin
    e1_quad <= expanded;
  end

  // Checks
  always @(posedge clk) if (rst_n) begin
    if (lookup_step) begin
      assert (lookup_found[0] && (!odd || lookup_found[1]))
        else $error("output row finds no R1 row");
    end
    if (request_active && request_count[1:0] == 2'd0) begin
      assert (phase == 2'd1)
        else $error("output requests off the frame grid");
    end
  end

endmodule
