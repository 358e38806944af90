// Level-2 reduce of the coarse engine, one plane a cycle. The five G1 lanes of a column are
// summed vertically with the binomial taps, the sums are kept for four columns, and every
// second column gives G2(k, i) from columns 2i-2 .. 2i+2, mirrored at both edges. The four
// planes of G2(k, i) are pushed as one word in phase 3.
module bnr_reduce1 (
  input  logic             clk,
  input  logic             rst_n,

  // Lanes of the column stage, rows b .. b+4
  input  logic [4:0][11:0] taps,

  // Horizontal step, two cycles behind the column stage
  input  logic             start,
  input  logic             reduce_window,
  input  logic [1:0]       g2_row,
  input  logic [8:0]       window_cycle_last,
  input  logic [5:0]       quarter_last,

  // G2 plane stream
  output logic [11:0]      g2_value,

  // G2 push
  output logic             push_valid,
  output logic [1:0]       push_macro,
  output logic [7:0]       push_address,
  output logic [47:0]      push_data
);

  // Vertical sum
  logic [12:0] vertical_outer;
  logic [12:0] vertical_inner;
  logic [13:0] vertical_centre;
  logic [15:0] vertical;

  always_ff @(posedge clk) begin
    vertical_outer <= 13'(taps[0]) + 13'(taps[4]);
    vertical_inner <= 13'(taps[1]) + 13'(taps[3]);
    vertical_centre <= {1'b0, taps[2], 1'b0} + 14'(taps[2]);
  end

  always_ff @(posedge clk) begin
    vertical <= 16'(vertical_outer) + {1'b0, vertical_inner, 2'b00} + {1'b0, vertical_centre, 1'b0};
  end

  // Four columns of vertical sums, one plane a cycle
  logic [15:0][15:0] history;

  always_ff @(posedge clk) begin
    history <= {history[14:0], vertical};
  end

  // Horizontal step
  logic       active;
  logic [8:0] count;
  logic       window_reduces;
  logic [1:0] row;
  logic [5:0] word;
  logic [1:0] plane;
  logic       produce;
  logic       left;
  logic       right;

  bnr_stage_timer #(
    .INDEX_SHIFT (3)
  ) u_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .last_count  (window_cycle_last),
    .last_index  ({1'b0, quarter_last}),
    .active      (active),
    .count       (count),
    .index_first (left),
    .index_last  (right)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      window_reduces <= reduce_window;
      row <= g2_row;
    end
  end

  assign word = count[8:3];
  assign plane = count[1:0];
  assign produce = active && window_reduces && !count[2];

  // Columns 2i-2 .. 2i+2 with the edge mirrors: -2 reads 2, -1 reads 1, W/2 reads W/2-2
  logic [15:0] column_far_left;
  logic [15:0] column_left;
  logic [15:0] column_centre;
  logic [15:0] column_right;
  logic [15:0] column_far_right;

  assign column_far_left = left ? vertical : history[15];
  assign column_left = left ? history[3] : history[11];
  assign column_centre = history[7];
  assign column_right = history[3];
  assign column_far_right = right ? history[7] : vertical;

  logic [17:0] horizontal_outer;
  logic [16:0] horizontal_inner;
  logic [17:0] horizontal_centre;
  logic        sum_valid;
  logic [1:0]  sum_plane;
  logic [5:0]  sum_word;

  always_ff @(posedge clk) begin
    horizontal_outer <= 18'(column_far_left) + 18'(column_far_right) + 18'd128;
    horizontal_inner <= 17'(column_left) + 17'(column_right);
    horizontal_centre <= {1'b0, column_centre, 1'b0} + 18'(column_centre);
    sum_plane <= plane;
    sum_word <= word;
  end

  logic [19:0] horizontal;
  logic        g2_valid;
  logic [1:0]  g2_plane;
  logic [5:0]  g2_word;

  assign horizontal = 20'(horizontal_outer)
                    + {1'b0, horizontal_inner, 2'b00}
                    + {1'b0, horizontal_centre, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      g2_valid <= 1'b0;
    end else begin
      sum_valid <= produce;
      g2_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    g2_value <= 12'(horizontal >> 8);
    g2_plane <= sum_plane;
    g2_word <= sum_word;
  end

  // G2 writer
  logic [3:0][11:0] assembly;
  logic             complete;
  logic [5:0]       complete_word;

  always_ff @(posedge clk) begin
    if (g2_valid) begin
      assembly[g2_plane] <= g2_value;
    end
    complete_word <= g2_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      complete <= g2_valid && g2_plane == 2'd3;
      push_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    push_macro <= complete_word[1:0] + row;
    push_address <= {3'b111, row[0], complete_word[5:2]};
  end

  // The next word's first plane lands four cycles after the push
  assign push_data = assembly;

endmodule
