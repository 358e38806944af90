// Window sequencer of the level-1 bilateral. Window m asks for column f of its G1 rows in
// frame WINDOW_LEAD + f of its first period, and each later step of the window runs at a
// fixed offset from the window start: the lane registers and the plane-serial column stage,
// the level-2 reduce, E2 and D1, and the feed of the bilateral. Mirrored rows at the stripe's
// top and bottom are copies of other lanes and issue no read.
module bnr_window #(
  parameter int WINDOW_LEAD = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          phase,

  // Window descriptor, registered at the unit boundary: valid from the window's second cycle
  input  logic                window_start,
  input  logic [10:0]         window_row,
  input  logic [10:0]         window_last_row,
  input  logic                window_parity,

  // Stripe width
  input  logic [6:0]          column_last,
  input  logic [5:0]          quarter_last,
  input  logic [8:0]          window_cycle_last,

  // Slot lookups of the G1 rows
  output logic [4:0][5:0]     lookup_tag,
  input  logic [4:0][2:0]     lookup_slot,
  input  logic [4:0]          lookup_found,

  // Requests of the frame
  output logic [1:0]          request_alpha,
  output logic [4:0]          request_g1_valid,
  output logic [4:0][7:0]     request_g1_address,
  output logic                request_lane4_live,
  output logic                request_g2_valid,
  output logic [1:0]          request_g2_macro,
  output logic [7:0]          request_g2_address,
  output logic [3:0]          request_g2_lane,

  // Read data
  input  logic [3:0]          read_valid,
  input  logic [3:0][3:0]     read_lane,
  input  logic [3:0][47:0]    read_data,

  // G2 push
  output logic                g2_push_valid,
  output logic [1:0]          g2_push_macro,
  output logic [7:0]          g2_push_address,
  output logic [47:0]         g2_push_data,

  // G1 rows that no later window reads
  output logic [6:0]          release_mask,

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

  // Step offsets in cycles from the window start
  localparam int REQUEST_OFFSET = 4 * WINDOW_LEAD + 1;
  localparam int G2_REQUEST_OFFSET = 4 * WINDOW_LEAD + 9;
  localparam int COLUMN_OFFSET = 4 * WINDOW_LEAD + 10;
  localparam int REDUCE_OFFSET = 4 * WINDOW_LEAD + 20;
  localparam int SHIFT_OFFSET = 4 * WINDOW_LEAD + 22;
  localparam int DETAIL_OFFSET = 4 * WINDOW_LEAD + 26;
  localparam int FEED_OFFSET = 4 * WINDOW_LEAD + 31;

  localparam logic [3:0] LANE_G2_A = 4'd5;
  localparam logic [3:0] LANE_G2_B = 4'd6;

  // Cycles since the window's first cycle
  logic [6:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (window_start) begin
      delay <= 7'd2;
    end else if (delay != 7'd0 && delay != 7'd127) begin
      delay <= delay + 7'd1;
    end
  end

  // Window descriptor
  logic        first;
  logic        last;
  logic        five;
  logic        bottom;
  logic        row_odd;
  logic        parity;
  logic [3:0]  row_low;
  logic [3:0]  base_low;
  logic [1:0]  g2_row_a;
  logic [1:0]  g2_row_b;
  logic [3:0]  row_before;
  logic [1:0]  row_after;

  assign row_before = window_row[3:0] - 4'd1;
  assign row_after = window_row[2:1] + {1'b0, window_row[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      last <= 1'b0;
      five <= 1'b0;
      bottom <= 1'b0;
      row_odd <= 1'b0;
      parity <= 1'b0;
      row_low <= '0;
      base_low <= '0;
      g2_row_a <= '0;
      g2_row_b <= '0;
    end else if (window_start) begin
      first <= window_row == 11'd0;
      last <= window_row == window_last_row;
      five <= window_row == 11'd0 || (window_row[0] && window_row != window_last_row);
      bottom <= window_row[0] && window_row + 11'd2 == window_last_row;
      row_odd <= window_row[0];
      parity <= window_parity;
      row_low <= window_row[3:0];
      base_low <= window_row == 11'd0 ? 4'd14 : row_before;
      g2_row_a <= row_before[2:1];
      g2_row_b <= row_after;
    end
  end

  // Lanes that read, the two E2 sources and the rows they serve
  logic [4:0] lane_read;
  logic       use_a;
  logic       memory_b;
  logic       reduce_b;
  logic       top_b;
  logic       middle_b;
  logic       bottom_b;

  assign lane_read = {five && !bottom, five, !last, !first, !first};
  assign use_a = !first;
  assign memory_b = !row_odd && !first;
  assign reduce_b = five;
  assign top_b = first;
  assign middle_b = first || !row_odd;
  assign bottom_b = !last;

  // Slots of the G1 rows b .. b+4, looked up in the cycle after the start
  logic            lookup_step;
  logic [4:0][2:0] lane_slot;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      lookup_tag[t] = {1'b0, parity, base_low + 4'(t)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_step <= 1'b0;
    end else begin
      lookup_step <= window_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_step) begin
      lane_slot <= lookup_slot;
    end
  end

  // Step starts
  logic request_start;
  logic g2_request_start;
  logic column_start;
  logic reduce_start;
  logic shift_start;
  logic detail_start;
  logic feed_start;

  assign request_start = delay == 7'(REQUEST_OFFSET - 1);
  assign g2_request_start = delay == 7'(G2_REQUEST_OFFSET - 1);
  assign column_start = delay == 7'(COLUMN_OFFSET - 1);
  assign reduce_start = delay == 7'(REDUCE_OFFSET - 1);
  assign shift_start = delay == 7'(SHIFT_OFFSET - 1);
  assign detail_start = delay == 7'(DETAIL_OFFSET - 1);
  assign feed_start = delay == 7'(FEED_OFFSET - 1);

  // G1 lane requests, one column a frame
  logic            request_active;
  logic [8:0]      request_count;
  logic [4:0]      request_read;
  logic [4:0][2:0] request_slot;
  logic [1:0]      request_base;
  logic            request_live;
  logic            request_release_first;
  logic            request_release_second;
  logic [6:0]      request_column;
  logic            frame_tick;
  logic [1:0] request_flags_unused;

  bnr_stage_timer u_request_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (request_start),
    .last_count  (window_cycle_last),
    .last_index  (column_last),
    .active      (request_active),
    .count       (request_count),
    .index_first (request_flags_unused[0]),
    .index_last  (request_flags_unused[1])
  );

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_read <= lane_read;
      request_slot <= lane_slot;
      request_base <= base_low[1:0];
      request_live <= !first;
      request_release_first <= !first;
      request_release_second <= last;
    end
  end

  assign request_column = request_count[8:2];
  assign frame_tick = phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_g1_valid <= '0;
      request_alpha <= '0;
      request_lane4_live <= 1'b0;
    end else if (frame_tick) begin
      request_g1_valid <= request_active ? request_read : 5'd0;
      request_alpha <= request_active ? request_column[1:0] + request_base : 2'd0;
      request_lane4_live <= request_active && request_live;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_tick) begin
      for (int t = 0; t < 5; t++) begin
        request_g1_address[t] <= {request_slot[t], request_column[6:2]};
      end
    end
  end

  // The window's last reads of lanes 0 and 1 are picked in the last cycle of this step
  always_comb begin
    release_mask = '0;
    if (request_active && request_count == window_cycle_last) begin
      if (request_release_first) begin
        release_mask[request_slot[0]] = 1'b1;
      end
      if (request_release_second) begin
        release_mask[request_slot[1]] = 1'b1;
      end
    end
  end

  // G2 lane requests, two frames behind: source A in even frames, source B in odd frames
  logic       g2_request_active;
  logic [8:0] g2_request_count;
  logic       g2_request_a;
  logic       g2_request_b;
  logic [1:0] g2_request_row_a;
  logic [1:0] g2_request_row_b;
  logic [6:0] g2_request_frame;
  logic [5:0] g2_request_word;
  logic [1:0] g2_request_row;
  logic [1:0] g2_request_flags_unused;

  bnr_stage_timer u_g2_request_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (g2_request_start),
    .last_count  (window_cycle_last),
    .last_index  (column_last),
    .active      (g2_request_active),
    .count       (g2_request_count),
    .index_first (g2_request_flags_unused[0]),
    .index_last  (g2_request_flags_unused[1])
  );

  always_ff @(posedge clk) begin
    if (g2_request_start) begin
      g2_request_a <= use_a;
      g2_request_b <= memory_b;
      g2_request_row_a <= g2_row_a;
      g2_request_row_b <= g2_row_b;
    end
  end

  assign g2_request_frame = g2_request_count[8:2];
  assign g2_request_word = g2_request_frame[6:1];
  assign g2_request_row = g2_request_frame[0] ? g2_request_row_b : g2_request_row_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_g2_valid <= 1'b0;
    end else if (frame_tick) begin
      request_g2_valid <= g2_request_active && (g2_request_frame[0] ? g2_request_b : g2_request_a);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_tick) begin
      request_g2_macro <= g2_request_word[1:0] + g2_request_row;
      request_g2_address <= {3'b111, g2_request_row[0], g2_request_word[5:2]};
      request_g2_lane <= g2_request_frame[0] ? LANE_G2_B : LANE_G2_A;
    end
  end

  // Lane registers, loaded as the reads return
  logic [4:0][47:0] lane;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 5; t++) begin
      for (int m = 0; m < 4; m++) begin
        if (read_valid[m] && read_lane[m] == 4'(t)) begin
          lane[t] <= read_data[m];
        end
      end
    end
  end

  // Column stage, one plane a cycle from phase 2. Lanes 0, 1, 2 and 4 are overwritten by the
  // next column before their last planes are used, so those planes are kept in tails at plane 0.
  logic [1:0] column_plane;
  logic       column_first;
  logic       column_last_window;
  logic       column_bottom;
  logic [35:0] tail0;
  logic [23:0] tail1;
  logic [11:0] tail2;
  logic [11:0] tail4;
  logic [4:0][11:0] lane_plane;
  logic [4:0][11:0] reduce_taps;
  logic [2:0][11:0] detail_rows;

  always_ff @(posedge clk) begin
    if (column_start) begin
      column_first <= first;
      column_last_window <= last;
      column_bottom <= bottom;
    end
  end

  assign column_plane = phase - 2'd2;

  always_ff @(posedge clk) begin
    if (column_plane == 2'd0) begin
      tail0 <= lane[0][47:12];
      tail1 <= lane[1][47:24];
      tail2 <= lane[2][47:36];
      tail4 <= lane[4][47:36];
    end
  end

  always_comb begin
    case (column_plane)
      2'd0: begin
        lane_plane[0] = lane[0][11:0];
        lane_plane[1] = lane[1][11:0];
        lane_plane[2] = lane[2][11:0];
        lane_plane[3] = lane[3][11:0];
        lane_plane[4] = lane[4][11:0];
      end
      2'd1: begin
        lane_plane[0] = tail0[11:0];
        lane_plane[1] = lane[1][23:12];
        lane_plane[2] = lane[2][23:12];
        lane_plane[3] = lane[3][23:12];
        lane_plane[4] = lane[4][23:12];
      end
      2'd2: begin
        lane_plane[0] = tail0[23:12];
        lane_plane[1] = tail1[11:0];
        lane_plane[2] = lane[2][35:24];
        lane_plane[3] = lane[3][35:24];
        lane_plane[4] = lane[4][35:24];
      end
      default: begin
        lane_plane[0] = tail0[35:24];
        lane_plane[1] = tail1[23:12];
        lane_plane[2] = tail2;
        lane_plane[3] = lane[3][47:36];
        lane_plane[4] = tail4;
      end
    endcase
  end

  // Mirrored rows: rows -2, -1 at the top, G1 row H/2 at the bottom
  always_comb begin
    if (column_first) begin
      reduce_taps = {lane_plane[4], lane_plane[3], lane_plane[2], lane_plane[3], lane_plane[4]};
      detail_rows = {lane_plane[3], lane_plane[2], lane_plane[3]};
    end else if (column_bottom) begin
      reduce_taps = {lane_plane[2], lane_plane[3], lane_plane[2], lane_plane[1], lane_plane[0]};
      detail_rows = {lane_plane[2], lane_plane[1], lane_plane[0]};
    end else if (column_last_window) begin
      reduce_taps = lane_plane;
      detail_rows = {lane_plane[0], lane_plane[1], lane_plane[0]};
    end else begin
      reduce_taps = lane_plane;
      detail_rows = {lane_plane[2], lane_plane[1], lane_plane[0]};
    end
  end

  // Level-2 reduce and G2 writer
  logic [11:0] g2_value;

  bnr_reduce1 u_reduce (
    .clk               (clk),
    .rst_n             (rst_n),
    .taps              (reduce_taps),
    .start             (reduce_start),
    .reduce_window     (reduce_b),
    .g2_row            (g2_row_b),
    .window_cycle_last (window_cycle_last),
    .quarter_last      (quarter_last),
    .g2_value          (g2_value),
    .push_valid        (g2_push_valid),
    .push_macro        (g2_push_macro),
    .push_address      (g2_push_address),
    .push_data         (g2_push_data)
  );

  // E2, D1 and the bilateral feed
  bnr_detail1 u_detail (
    .clk               (clk),
    .rst_n             (rst_n),
    .g1_rows           (detail_rows),
    .g2_value          (g2_value),
    .read_valid        (read_valid),
    .read_lane         (read_lane),
    .read_data         (read_data),
    .shift_start       (shift_start),
    .detail_start      (detail_start),
    .feed_start        (feed_start),
    .use_a             (use_a),
    .use_b             (memory_b || reduce_b),
    .reduce_b          (reduce_b),
    .top_b             (top_b),
    .middle_b          (middle_b),
    .bottom_b          (bottom_b),
    .first             (first),
    .row_low           (row_low),
    .parity            (parity),
    .column_last       (column_last),
    .window_cycle_last (window_cycle_last),
    .sample_valid      (sample_valid),
    .sample_plane      (sample_plane),
    .sample_window     (sample_window),
    .sample_e2         (sample_e2),
    .sample_tag        (sample_tag),
    .sample_first      (sample_first),
    .sample_parity     (sample_parity),
    .feed_row          (feed_row),
    .feed_parity       (feed_parity)
  );

  // Checks
  always @(posedge clk) if (rst_n) begin
    if (lookup_step) begin
      for (int t = 0; t < 4; t++) begin
        assert (!lane_read[t] || lookup_found[t])
          else $error("window lane %0d finds no G1 row", t);
      end
      assert (!(lane_read[4] && first) || lookup_found[4])
        else $error("window lane 4 finds no G1 row");
    end
    if (request_active && request_count[1:0] == 2'd0) begin
      assert (phase == 2'd1)
        else $error("window G1 requests off the frame grid");
    end
    if (g2_request_active && g2_request_count[1:0] == 2'd0) begin
      assert (phase == 2'd1)
        else $error("window G2 requests off the frame grid");
    end
  end

endmodule
