// Shared sizes, ring map and schedule constants
package bnr_pkg;

  localparam int PLANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int QUAD_BITS = PLANES * SAMPLE_BITS;

  // Level-0 bank
  localparam int LEVEL0_MACROS = 12;

  // Coarse bank
  localparam int COARSE_MACROS = 4;
  localparam int COARSE_SLOTS = 7;
  localparam int WRITE_BUFFER_DEPTH = 4;

  // Settings ring, in ring order from bit 0
  localparam int BLACK_BITS = 12;
  localparam int RANGE_SHIFT_BITS = 4;
  localparam int RANGE_ENTRIES = 16;
  localparam int RANGE_WEIGHT_BITS = 8;
  localparam int GAIN_BITS = 8;
  localparam int BREAKPOINT_BITS = 12;
  localparam int BASE_BITS = 12;
  localparam int SLOPE_BITS = 8;
  localparam int SEGMENT_BITS = BREAKPOINT_BITS + BASE_BITS + SLOPE_BITS;

  localparam int BLACK_FIELD_BITS = PLANES * BLACK_BITS;
  localparam int BILATERAL_PLANE_BITS = RANGE_SHIFT_BITS + RANGE_ENTRIES * RANGE_WEIGHT_BITS;
  localparam int BILATERAL_FIELD_BITS = PLANES * BILATERAL_PLANE_BITS;

  function automatic int coring_plane_bits(int segments);
    return GAIN_BITS + segments * SEGMENT_BITS;
  endfunction

  function automatic int coring_field_bits(int segments);
    return PLANES * coring_plane_bits(segments);
  endfunction

  function automatic int ring_length(int segments);
    return BLACK_FIELD_BITS + BILATERAL_FIELD_BITS + coring_field_bits(segments);
  endfunction

  // Schedule constants of the units, in cycles (see the specification's schedule)
  localparam int G1_DELAY = 10;
  localparam int WINDOW_LEAD = 2;
  localparam int BILATERAL_PIPE = 9;
  localparam int E1_DELAY = 72;

  // Idle samples after a stripe's last quad that wait for the next in_sos
  localparam int GAP_HOLD = 128;

endpackage
