// Level-0 bank of twelve macros, one G0 row each, with the level-0 reduce and the G0 read for the output.
// Row p is written to macro period_slot at address x. On even periods the four rows above it are read at
// the column being written and reduced with the live row, and row p-10 (p-11 in the first cycles of a
// period) is read for the output. Requests leave three cycles after the grid cycle that decides them, and
// every macro's read data is captured next to its pins and selected in the following cycle.
module bnr_level0 #(
  parameter int E1_DELAY = 80
) (
  input  logic clk,
  input  logic rst_n,

  // G0 from the CFA split
  input  logic g0_valid,
  input  logic [bnr_pkg::QUAD_BITS-1:0] g0_quad,

  // Period grid and descriptors
  input  logic grid_run,
  input  logic [7:0] column,
  input  logic [8:0] width,
  input  logic [3:0] period_slot,
  input  logic period_start,
  input  logic reduce_active,
  input  logic [10:0] reduce_row,
  input  logic reduce_bottom,
  input  logic reduce_parity,
  input  logic output_active,

  // G1 stream to the coarse engine
  output logic g1_valid,
  output logic [6:0] g1_column,
  output logic [bnr_pkg::QUAD_BITS-1:0] g1_quad,
  output logic [10:0] g1_row,
  output logic g1_parity,
  output logic g1_last,

  // G0 for the output
  output logic g0_out_valid,
  output logic [bnr_pkg::QUAD_BITS-1:0] g0_out_quad
);

  localparam int QUAD_BITS = bnr_pkg::QUAD_BITS;
  localparam int MACROS = bnr_pkg::LEVEL0_MACROS;
  localparam int LANES = 4;
  localparam int MACROS_PER_ROW = 3;
  localparam int MACRO_ROWS = MACROS / MACROS_PER_ROW;

  // The output read of G0(y, x) is decided in grid cycle x + E1_DELAY - 6 of period y + 10: two decode
  // stages, the request, the macro's output register, the capture and the select register.
  localparam int OUTPUT_LEAD = E1_DELAY - 6;

  typedef struct packed {
    logic active;
    logic top;
    logic bottom;
    logic [7:0] column;
    logic first;
    logic last;
  } tap_tag_t;

  // Macro of the row k periods back
  function automatic logic [MACROS-1:0] slot_back(input logic [MACROS-1:0] slot, input int k);
    for (int m = 0; m < MACROS; m++) begin
      slot_back[m] = slot[(m + k) % MACROS];
    end
  endfunction

  // Grid registers
  logic output_previous;
  logic output_previous_now;
  logic [MACROS-1:0] slot_decoded;
  logic grid_reduce;
  logic grid_top;
  logic grid_bottom;
  logic [1:0] grid_rotation;
  logic [7:0] grid_column;
  logic [8:0] grid_width;
  logic [MACROS-1:0] grid_slot;
  logic grid_output_current;
  logic grid_output_previous;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      slot_decoded[m] = period_slot == 4'(m);
    end
  end

  // Output flag of the previous period, for the tail of its row
  // Cleared while the grid stops, because a stripe started when idle has no period start in its first cycle.
  assign output_previous_now = period_start ? grid_output_current : output_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_previous <= 1'b0;
      grid_reduce <= 1'b0;
      grid_top <= 1'b0;
      grid_bottom <= 1'b0;
      grid_rotation <= '0;
      grid_column <= '0;
      grid_width <= '0;
      grid_slot <= '0;
      grid_output_current <= 1'b0;
      grid_output_previous <= 1'b0;
    end else begin
      output_previous <= grid_run & output_previous_now;
      grid_reduce <= grid_run & reduce_active;
      grid_top <= reduce_row == '0;
      grid_bottom <= reduce_bottom;
      grid_rotation <= period_slot[1:0];
      grid_column <= column;
      grid_width <= width;
      grid_slot <= slot_decoded;
      grid_output_current <= grid_run & output_active;
      grid_output_previous <= grid_run & output_previous_now;
    end
  end

  // G1 row descriptors, held from the start of a reduce period until its last quad has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_row <= '0;
      g1_parity <= 1'b0;
      g1_last <= 1'b0;
    end else if (period_start && reduce_active) begin
      g1_row <= reduce_row;
      g1_parity <= reduce_parity;
      g1_last <= reduce_bottom;
    end
  end

  // Macro roles
  logic output_tail;
  logic [MACROS-1:0] reduce_next;
  logic [MACROS-1:0] output_next;
  logic [7:0] output_address_next;
  logic [MACROS-1:0] role_write;
  logic [MACROS-1:0] role_reduce;
  logic [MACROS-1:0] role_output;
  logic [3:0][LANES-1:0] role_tap_lane;
  logic [7:0] role_output_address;
  tap_tag_t role_tag;

  assign output_tail = grid_column < 8'(OUTPUT_LEAD);

  always_comb begin
    reduce_next = '0;
    if (grid_reduce) begin
      reduce_next = slot_back(grid_slot, 1) | slot_back(grid_slot, 2);
      if (!grid_top) begin
        reduce_next = reduce_next | slot_back(grid_slot, 3) | slot_back(grid_slot, 4);
      end
    end
  end

  always_comb begin
    output_next = '0;
    if (output_tail && grid_output_previous) begin
      output_next = slot_back(grid_slot, 11);
    end
    if (!output_tail && grid_output_current) begin
      output_next = slot_back(grid_slot, 10);
    end
  end

  // Lanes of the taps, rows p-4 .. p-1
  // Row p-k lies in lane (period_slot - k) mod 4. At the top, row p-3 is mirrored to row p-1, and row
  // p-4 is not read, so its lane stays zero.
  logic [3:0][LANES-1:0] tap_lane_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_lane_next[0][l] = grid_rotation == 2'(l);
      tap_lane_next[1][l] = grid_rotation == 2'(grid_top ? l - 3 : l - 1);
      tap_lane_next[2][l] = grid_rotation == 2'(l - 2);
      tap_lane_next[3][l] = grid_rotation == 2'(l - 3);
    end
  end

  assign output_address_next = 8'({1'b0, grid_column} + (output_tail ? grid_width : 9'd0) - 9'(OUTPUT_LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_write <= '0;
      role_reduce <= '0;
      role_output <= '0;
      role_tap_lane <= '0;
      role_output_address <= '0;
      role_tag <= '0;
    end else begin
      role_write <= grid_slot;
      role_reduce <= reduce_next;
      role_output <= output_next;
      role_tap_lane <= tap_lane_next;
      role_output_address <= output_address_next;
      role_tag.active <= grid_reduce;
      role_tag.top <= grid_top;
      role_tag.bottom <= grid_bottom;
      role_tag.column <= grid_column;
      role_tag.first <= grid_column == 8'd1;
      role_tag.last <= {1'b0, grid_column} == grid_width - 9'd1;
    end
  end

  // Requests
  logic [MACROS-1:0] request_enable;
  logic [MACROS-1:0] request_write;
  logic [MACROS-1:0][7:0] request_address;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      request_write[m] = role_write[m] & g0_valid;
      request_enable[m] = request_write[m] | role_reduce[m] | role_output[m];
      request_address[m] = role_output[m] ? role_output_address : role_tag.column;
    end
  end

  // Write data, one register per macro row
  // Macros 3r .. 3r + 2 are placed in macro row r and share its register.
  logic [MACRO_ROWS-1:0][QUAD_BITS-1:0] row_write_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < MACRO_ROWS; r++) begin
      if (g0_valid && (role_write[MACROS_PER_ROW*r +: MACROS_PER_ROW] != '0)) begin
        row_write_data[r] <= g0_quad;
      end
    end
  end

  // Macros
  logic [MACROS-1:0][QUAD_BITS-1:0] read_capture;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    bnr_level0_macro u_macro (
      .clk(clk),
      .rst_n(rst_n),
      .request_enable(request_enable[m]),
      .request_write(request_write[m]),
      .request_address(request_address[m]),
      .write_data(row_write_data[m / MACROS_PER_ROW]),
      .read_capture(read_capture[m])
    );
  end

  // Read roles follow the data: request, macro output, capture
  logic [MACROS-1:0] issued_reduce;
  logic [MACROS-1:0] issued_output;
  logic [MACROS-1:0] returned_reduce;
  logic [MACROS-1:0] returned_output;
  logic [MACROS-1:0] captured_reduce;
  logic [MACROS-1:0] captured_output;
  logic [3:0][LANES-1:0] issued_tap_lane;
  logic [3:0][LANES-1:0] returned_tap_lane;
  logic [3:0][LANES-1:0] captured_tap_lane;
  tap_tag_t [3:0] tag_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_reduce <= '0;
      issued_output <= '0;
      returned_reduce <= '0;
      returned_output <= '0;
      captured_reduce <= '0;
      captured_output <= '0;
      issued_tap_lane <= '0;
      returned_tap_lane <= '0;
      captured_tap_lane <= '0;
      tag_delay <= '0;
    end else begin
      issued_reduce <= role_reduce;
      issued_output <= role_output;
      returned_reduce <= issued_reduce;
      returned_output <= issued_output;
      captured_reduce <= returned_reduce;
      captured_output <= returned_output;
      issued_tap_lane <= role_tap_lane;
      returned_tap_lane <= issued_tap_lane;
      captured_tap_lane <= returned_tap_lane;
      tag_delay <= {tag_delay[2:0], role_tag};
    end
  end

  // Live row, delayed to meet the lanes
  logic [3:0][QUAD_BITS-1:0] live_delay;

  always_ff @(posedge clk) begin
    live_delay <= {live_delay[2:0], g0_quad};
  end

  // Read select
  // Lane l takes the reduce read of macro l, l + 4 or l + 8; four consecutive macros always fall in
  // four different lanes, and each tap picks its lane. The select and its registers belong in the spine,
  // so the run from the capture flops at the macros is registered at both ends.
  logic [LANES-1:0][QUAD_BITS-1:0] lane;
  logic [3:0][QUAD_BITS-1:0] tap_next;
  logic [3:0][QUAD_BITS-1:0] tap;
  logic [QUAD_BITS-1:0] output_quad_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane[l] = '0;
      for (int i = 0; i < MACROS / LANES; i++) begin
        lane[l] = lane[l] | (read_capture[l + LANES*i] & {QUAD_BITS{captured_reduce[l + LANES*i]}});
      end
    end
    for (int k = 0; k < 4; k++) begin
      tap_next[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        tap_next[k] = tap_next[k] | (lane[l] & {QUAD_BITS{captured_tap_lane[k][l]}});
      end
    end
  end

  always_comb begin
    output_quad_next = '0;
    for (int m = 0; m < MACROS; m++) begin
      output_quad_next = output_quad_next | (read_capture[m] & {QUAD_BITS{captured_output[m]}});
    end
  end

  always_ff @(posedge clk) begin
    tap <= tap_next;
    g0_out_quad <= output_quad_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_out_valid <= 1'b0;
    end else begin
      g0_out_valid <= captured_output != '0;
    end
  end

  // Reduce
  bnr_reduce0 u_reduce (
    .clk(clk),
    .rst_n(rst_n),
    .tap(tap),
    .live(live_delay[3]),
    .tap_active(tag_delay[3].active),
    .tap_top(tag_delay[3].top),
    .tap_bottom(tag_delay[3].bottom),
    .tap_column(tag_delay[3].column),
    .tap_first(tag_delay[3].first),
    .tap_last(tag_delay[3].last),
    .g1_valid(g1_valid),
    .g1_column(g1_column),
    .g1_quad(g1_quad)
  );

  // One access per macro and cycle, checked out of reset only, since the roles are unknown before it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        assert (32'(request_write[m]) + 32'(role_reduce[m]) + 32'(role_output[m]) <= 1);
      end
    end
  end

endmodule
