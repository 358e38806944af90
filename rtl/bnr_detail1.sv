// Level-1 detail and bilateral feed, one plane a cycle. The G1 rows of the bilateral wait in
// a delay line until E2 exists for their column, E2 coming from two sources that each hold
// the last two G2 words of one row: the level-2 reduce of this window or a G2 row read from the
// bank. D1 = G1 - E2 then forms the 3x3 window, mirrored at the left and right edges.
module bnr_detail1 (
  input  logic                clk,
  input  logic                rst_n,

  // Bilateral rows at the column stage, top, middle, bottom
  input  logic [2:0][11:0]    g1_rows,

  // G2 from the reduce, and G2 words read from the bank
  input  logic [11:0]         g2_value,
  input  logic [3:0]          read_valid,
  input  logic [3:0][3:0]     read_lane,
  input  logic [3:0][47:0]    read_data,

  // Steps and window descriptor
  input  logic                shift_start,
  input  logic                detail_start,
  input  logic                feed_start,
  input  logic                use_a,
  input  logic                use_b,
  input  logic                reduce_b,
  input  logic                top_b,
  input  logic                middle_b,
  input  logic                bottom_b,
  input  logic                first,
  input  logic [3:0]          row_low,
  input  logic                parity,
  input  logic [6:0]          column_last,
  input  logic [8:0]          window_cycle_last,

  // Bilateral samples
  output logic                sample_valid,
  output logic [1:0]          sample_plane,
  output logic [8:0][12:0]    sample_window,
  output logic [11:0]         sample_e2,
  output logic [7:0]          sample_tag,
  output logic                sample_first,
  output logic                sample_parity,
  output logic [3:0]          feed_row,
  output logic                feed_parity
);

  localparam int DELAY_LINE = 16;
  localparam logic [3:0] LANE_G2_A = 4'd5;
  localparam logic [3:0] LANE_G2_B = 4'd6;

  // G1 delay line
  logic [DELAY_LINE-1:0][2:0][11:0] g1_delay;

  always_ff @(posedge clk) begin
    g1_delay <= {g1_delay[DELAY_LINE-2:0], g1_rows};
  end

  // G2 words from the bank. Source A words arrive a frame early and are kept two deep.
  logic [47:0] a_hold;
  logic [35:0] a_tail;
  logic [47:0] b_hold;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_valid[m] && read_lane[m] == LANE_G2_A) begin
        a_hold <= read_data[m];
      end
      if (read_valid[m] && read_lane[m] == LANE_G2_B) begin
        b_hold <= read_data[m];
      end
    end
  end

  // Shift of G2 word i into the sources, one plane a cycle
  logic       shift_active;
  logic [2:0] shift_count;
  logic       shift_a;
  logic       shift_b;
  logic       shift_reduce;
  logic       shift;
  logic [1:0] shift_plane;
  logic [11:0] shift_in_a;
  logic [11:0] shift_in_b;
  logic [1:0] shift_flags_unused;

  // Only the word parity and the plane of the count are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] shift_count_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shift_count = shift_count_full[2:0];

  bnr_stage_timer u_shift_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (shift_start),
    .last_count  (window_cycle_last),
    .last_index  (column_last),
    .active      (shift_active),
    .count       (shift_count_full),
    .index_first (shift_flags_unused[0]),
    .index_last  (shift_flags_unused[1])
  );

  always_ff @(posedge clk) begin
    if (shift_start) begin
      shift_a <= use_a;
      shift_b <= use_b;
      shift_reduce <= reduce_b;
    end
  end

  assign shift = shift_active && !shift_count[2];
  assign shift_plane = shift_count[1:0];

  always_ff @(posedge clk) begin
    if (shift && shift_plane == 2'd0) begin
      a_tail <= a_hold[47:12];
    end
  end

  always_comb begin
    case (shift_plane)
      2'd0:    shift_in_a = a_hold[11:0];
      2'd1:    shift_in_a = a_tail[11:0];
      2'd2:    shift_in_a = a_tail[23:12];
      default: shift_in_a = a_tail[35:24];
    endcase
  end

  assign shift_in_b = shift_reduce ? g2_value : b_hold[12 * shift_plane +: 12];

  logic [3:0][11:0] current_a;
  logic [3:0][11:0] previous_a;
  logic [3:0][11:0] current_b;
  logic [3:0][11:0] previous_b;

  always_ff @(posedge clk) begin
    if (shift && shift_a) begin
      current_a[shift_plane] <= shift_in_a;
      previous_a[shift_plane] <= current_a[shift_plane];
    end
    if (shift && shift_b) begin
      current_b[shift_plane] <= shift_in_b;
      previous_b[shift_plane] <= current_b[shift_plane];
    end
  end

  // E2 and D1 of column f. For odd f the right G2 word is the one shifted in this cycle,
  // and at the right edge G2(W/4) reads G2(W/4 - 2).
  logic       detail_active;
  logic [2:0] detail_count;
  logic [2:0] detail_source_b;
  logic [1:0] detail_plane;
  logic       odd;
  logic       edge_column;
  logic [11:0] x_a;
  logic [11:0] y_a;
  logic [11:0] x_b;
  logic [11:0] y_b;
  logic       detail_flags_unused;

  // Only the column parity and the plane of the count are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] detail_count_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign detail_count = detail_count_full[2:0];

  bnr_stage_timer u_detail_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (detail_start),
    .last_count  (window_cycle_last),
    .last_index  (column_last),
    .active      (detail_active),
    .count       (detail_count_full),
    .index_first (detail_flags_unused),
    .index_last  (edge_column)
  );

  always_ff @(posedge clk) begin
    if (detail_start) begin
      detail_source_b <= {bottom_b, middle_b, top_b};
    end
  end

  assign detail_plane = detail_count[1:0];
  assign odd = detail_count[2];

  assign x_a = (odd && !edge_column) ? shift_in_a : current_a[detail_plane];
  assign y_a = (odd && edge_column) ? previous_a[detail_plane] : current_a[detail_plane];
  assign x_b = (odd && !edge_column) ? shift_in_b : current_b[detail_plane];
  assign y_b = (odd && edge_column) ? previous_b[detail_plane] : current_b[detail_plane];

  // D1 = G1 - ((x + y + 1) >> 1) = (2 G1 - x - y) >> 1
  logic [2:0][12:0] detail;
  logic [11:0]      e2_middle;
  logic [2:0][14:0] difference;
  logic [12:0]      e2_sum;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (detail_source_b[r]) begin
        difference[r] = {2'b00, g1_delay[DELAY_LINE-1][r], 1'b0} - 15'(x_b) - 15'(y_b);
      end else begin
        difference[r] = {2'b00, g1_delay[DELAY_LINE-1][r], 1'b0} - 15'(x_a) - 15'(y_a);
      end
    end
    if (detail_source_b[1]) begin
      e2_sum = 13'(x_b) + 13'(y_b) + 13'd1;
    end else begin
      e2_sum = 13'(x_a) + 13'(y_a) + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (detail_active) begin
      for (int r = 0; r < 3; r++) begin
        detail[r] <= difference[r][13:1];
      end
      e2_middle <= 12'(e2_sum >> 1);
    end
  end

  // Two columns of D1 history, one plane a cycle
  logic [7:0][2:0][12:0] detail_history;
  logic [3:0][11:0]      e2_history;

  always_ff @(posedge clk) begin
    detail_history <= {detail_history[6:0], detail};
    e2_history <= {e2_history[2:0], e2_middle};
  end

  // Feed of centre column j, with D1(j + 1) just made
  logic       feed_active;
  logic [8:0] feed_count;
  logic       feed_first;
  logic [6:0] feed_column;
  logic [1:0] feed_plane;
  logic       feed_left;
  logic       feed_right;
  logic [2:0][12:0] column_left;
  logic [2:0][12:0] column_centre;
  logic [2:0][12:0] column_right;

  bnr_stage_timer u_feed_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (feed_start),
    .last_count  (window_cycle_last),
    .last_index  (column_last),
    .active      (feed_active),
    .count       (feed_count),
    .index_first (feed_left),
    .index_last  (feed_right)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_first <= 1'b0;
      feed_row <= '0;
      feed_parity <= 1'b0;
    end else if (feed_start) begin
      feed_first <= first;
      feed_row <= row_low;
      feed_parity <= parity;
    end
  end

  assign feed_column = feed_count[8:2];
  assign feed_plane = feed_count[1:0];
  assign column_centre = detail_history[3];

  always_comb begin
    column_left = detail_history[7];
    column_right = detail;
    if (feed_left) begin
      column_left = detail;
    end
    if (feed_right) begin
      column_right = detail_history[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= feed_active;
      sample_first <= feed_active && feed_first && feed_count == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    sample_plane <= feed_plane;
    sample_e2 <= e2_history[3];
    sample_tag <= {feed_row[0], feed_column};
    sample_parity <= feed_parity;
    for (int r = 0; r < 3; r++) begin
      sample_window[3 * r] <= column_left[r];
      sample_window[3 * r + 1] <= column_centre[r];
      sample_window[3 * r + 2] <= column_right[r];
    end
  end

endmodule
