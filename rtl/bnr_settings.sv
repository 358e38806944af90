// Active settings in the core clock domain. The update request from the ring domain is synchronised,
// and each unit (black levels, bilateral, coring) then copies its fields from the shadow at its own
// boundary of the target stripe, which is the first stripe to start after the request is seen; while
// the block is idle every unit copies at once. The acknowledge rises after the three copies and falls
// when the request is seen low, and a request that drops earlier cancels the copies not yet made.
module bnr_settings #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic [bnr_pkg::ring_length(NOISE_SEGMENTS)-1:0]       shadow,
  input  logic                                                  request,
  output logic                                                  acknowledge,
  input  logic                                                  idle,
  input  logic                                                  stripe_start,
  input  logic                                                  stripe_parity,
  input  logic                                                  bilateral_boundary,
  input  logic                                                  bilateral_parity,
  input  logic                                                  coring_boundary,
  input  logic                                                  coring_parity,
  output logic [bnr_pkg::BLACK_FIELD_BITS-1:0]                  black,
  output logic [bnr_pkg::BILATERAL_FIELD_BITS-1:0]              bilateral,
  output logic [bnr_pkg::coring_field_bits(NOISE_SEGMENTS)-1:0] coring
);

  localparam int BLACK_BITS = bnr_pkg::BLACK_FIELD_BITS;
  localparam int BILATERAL_BITS = bnr_pkg::BILATERAL_FIELD_BITS;
  localparam int CORING_BITS = bnr_pkg::coring_field_bits(NOISE_SEGMENTS);
  localparam int BILATERAL_BASE = BLACK_BITS;
  localparam int CORING_BASE = BLACK_BITS + BILATERAL_BITS;

  // The request synchroniser is not reset by the core reset. A request pending across a core reset
  // is then seen in the first cycle after release, in time for a stripe that starts in that cycle.
  logic request_seen;

  bnr_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(request),
    .sync_out(request_seen)
  );

  // Request state
  logic       taken;
  logic [2:0] pending;
  logic       target_set;
  logic       target_parity;
  logic       start;
  logic [2:0] wanted;
  logic [2:0] copy;
  logic       bilateral_target;
  logic       coring_target;

  assign start = request_seen & ~taken;
  assign wanted = pending | {3{start}};
  assign bilateral_target = bilateral_boundary & target_set & (bilateral_parity == target_parity);
  assign coring_target = coring_boundary & target_set & (coring_parity == target_parity);

  assign copy[0] = request_seen & wanted[0] & (idle | stripe_start);
  assign copy[1] = request_seen & wanted[1] & (idle | bilateral_target);
  assign copy[2] = request_seen & wanted[2] & (idle | coring_target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      pending <= 3'b000;
      target_set <= 1'b0;
      target_parity <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      taken <= 1'b0;
      pending <= 3'b000;
      target_set <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      taken <= 1'b1;
      pending <= wanted & ~copy;
      acknowledge <= taken & (pending == 3'b000);
      if (stripe_start && !target_set) begin
        target_set <= 1'b1;
        target_parity <= stripe_parity;
      end
    end
  end

  // Active black levels
  logic black_clk;

  bnr_clock_gate black_gate (
    .clk        (clk),
    .enable     (copy[0]),
    .test_enable(scan_en),
    .gated_clk  (black_clk)
  );

  always_ff @(posedge black_clk or negedge rst_n) begin
    if (!rst_n) begin
      black <= '0;
    end else begin
      black <= shadow[0 +: BLACK_BITS];
    end
  end

  // Active bilateral settings
  logic bilateral_clk;

  bnr_clock_gate bilateral_gate (
    .clk        (clk),
    .enable     (copy[1]),
    .test_enable(scan_en),
    .gated_clk  (bilateral_clk)
  );

  always_ff @(posedge bilateral_clk or negedge rst_n) begin
    if (!rst_n) begin
      bilateral <= '0;
    end else begin
      bilateral <= shadow[BILATERAL_BASE +: BILATERAL_BITS];
    end
  end

  // Active coring settings
  logic coring_clk;

  bnr_clock_gate coring_gate (
    .clk        (clk),
    .enable     (copy[2]),
    .test_enable(scan_en),
    .gated_clk  (coring_clk)
  );

  always_ff @(posedge coring_clk or negedge rst_n) begin
    if (!rst_n) begin
      coring <= '0;
    end else begin
      coring <= shadow[CORING_BASE +: CORING_BITS];
    end
  end

endmodule
