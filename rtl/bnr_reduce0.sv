// Level-0 reduce datapath: the vertical five-tap sum of every column, then the horizontal five-tap with
// 2:1 decimation and rounding. The horizontal filter is split over two stages: the first sums columns
// 2j-2 .. 2j+1 while column 2j+1 is in the vertical register, the second adds column 2j+2 and rounds.
// At the left and right edges the mirrored columns are folded into the weights of the columns they copy.
module bnr_reduce0 (
  input  logic clk,
  input  logic rst_n,

  // Rows p-4 .. p-1 and the live row p of one column, registered
  input  logic [3:0][bnr_pkg::QUAD_BITS-1:0] tap,
  input  logic [bnr_pkg::QUAD_BITS-1:0] live,
  input  logic tap_active,
  input  logic tap_top,
  input  logic tap_bottom,
  input  logic [7:0] tap_column,
  input  logic tap_first,
  input  logic tap_last,

  // G1 quads, every second cycle
  output logic g1_valid,
  output logic [6:0] g1_column,
  output logic [bnr_pkg::QUAD_BITS-1:0] g1_quad
);

  localparam int PLANES = bnr_pkg::PLANES;
  localparam int SAMPLE_BITS = bnr_pkg::SAMPLE_BITS;
  localparam int SUM_BITS = 16;
  localparam int TOTAL_BITS = 20;

  // Vertical sum
  // Top: rows 2, 1, 0, 1, 2, with row p-4 not read and the live row counted twice. Bottom: rows
  // H-4 .. H-1 and H-2 in place of the live row.
  logic [PLANES-1:0][SUM_BITS-1:0] vertical_next;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [SAMPLE_BITS-1:0] tap0;
      logic [SAMPLE_BITS-1:0] tap1;
      logic [SAMPLE_BITS-1:0] tap2;
      logic [SAMPLE_BITS-1:0] tap3;
      logic [SAMPLE_BITS:0] tap4;
      tap0 = tap[0][SAMPLE_BITS*plane +: SAMPLE_BITS];
      tap1 = tap[1][SAMPLE_BITS*plane +: SAMPLE_BITS];
      tap2 = tap[2][SAMPLE_BITS*plane +: SAMPLE_BITS];
      tap3 = tap[3][SAMPLE_BITS*plane +: SAMPLE_BITS];
      tap4 = {1'b0, live[SAMPLE_BITS*plane +: SAMPLE_BITS]};
      if (tap_top) begin
        tap4 = {live[SAMPLE_BITS*plane +: SAMPLE_BITS], 1'b0};
      end
      if (tap_bottom) begin
        tap4 = {1'b0, tap2};
      end
      vertical_next[plane] = SUM_BITS'(tap0)
                           + SUM_BITS'(tap4)
                           + (SUM_BITS'(tap1) << 2)
                           + (SUM_BITS'(tap2) << 2)
                           + (SUM_BITS'(tap2) << 1)
                           + (SUM_BITS'(tap3) << 2);
    end
  end

  // Vertical sums of the current and the three previous columns
  logic [PLANES-1:0][SUM_BITS-1:0] vertical;
  logic [2:0][PLANES-1:0][SUM_BITS-1:0] history;
  logic vertical_active;
  logic [7:0] vertical_column;
  logic vertical_first;
  logic vertical_last;

  always_ff @(posedge clk) begin
    vertical <= vertical_next;
    history <= {history[1:0], vertical};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_active <= 1'b0;
      vertical_column <= '0;
      vertical_first <= 1'b0;
      vertical_last <= 1'b0;
    end else begin
      vertical_active <= tap_active;
      vertical_column <= tap_column;
      vertical_first <= tap_first;
      vertical_last <= tap_last;
    end
  end

  // First horizontal stage, on odd column 2j + 1
  // At the left edge column -1 is column 1, and column -2 (column 2) is added in the second stage.
  logic [PLANES-1:0][TOTAL_BITS-1:0] partial_next;
  logic [PLANES-1:0][TOTAL_BITS-1:0] partial;
  logic partial_valid;
  logic partial_left;
  logic partial_right;
  logic [6:0] partial_column;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [SUM_BITS-1:0] tap0;
      logic [SUM_BITS-1:0] tap1;
      tap0 = vertical_first ? '0 : history[2][plane];
      tap1 = vertical_first ? vertical[plane] : history[1][plane];
      partial_next[plane] = TOTAL_BITS'(tap0)
                          + (TOTAL_BITS'(tap1) << 2)
                          + (TOTAL_BITS'(history[0][plane]) << 2)
                          + (TOTAL_BITS'(history[0][plane]) << 1)
                          + (TOTAL_BITS'(vertical[plane]) << 2);
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_left <= 1'b0;
      partial_right <= 1'b0;
      partial_column <= '0;
    end else begin
      partial_valid <= vertical_active & vertical_column[0];
      partial_left <= vertical_first;
      partial_right <= vertical_last;
      partial_column <= vertical_column[7:1];
    end
  end

  // Second horizontal stage: column 2j + 2 and rounding
  // At the left edge column 2 also stands for column -2. At the right edge column W is column W-2,
  // which is then two columns back.
  logic [PLANES-1:0][SAMPLE_BITS-1:0] reduced;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [SUM_BITS:0] last_tap;
      last_tap = {1'b0, vertical[plane]};
      if (partial_left) begin
        last_tap = {vertical[plane], 1'b0};
      end
      if (partial_right) begin
        last_tap = {1'b0, history[1][plane]};
      end
      reduced[plane] = SAMPLE_BITS'((partial[plane] + TOTAL_BITS'(last_tap) + TOTAL_BITS'(128)) >> 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_column <= '0;
    end else begin
      g1_valid <= partial_valid;
      g1_column <= partial_column;
    end
  end

  always_ff @(posedge clk) begin
    g1_quad <= reduced;
  end

endmodule
