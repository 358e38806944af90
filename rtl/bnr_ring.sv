// Settings ring in the ring clock domain. The host shifts the shadow chain from ring_in to ring_out
// and raises an update request with ring_update; the core copies the shadow and acknowledges, and
// ring_busy stays high until that four-phase handshake has finished. Shifts are ignored while busy,
// so the shadow is stable whenever the core may read it.
module bnr_ring #(
  parameter int RING_LENGTH = 2656
) (
  input  logic                   ring_clk,
  // The clear sampler takes ring_rst_n as data, besides the reset synchroniser
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_out,
  output logic                   ring_busy,
  output logic [RING_LENGTH-1:0] shadow,
  output logic                   request,
  input  logic                   acknowledge
);

  // Ring reset and acknowledge synchronisers
  logic reset_n;
  logic acknowledge_seen;

  bnr_reset_sync reset_sync (
    .clk       (ring_clk),
    .rst_n_port(ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reset_n)
  );

  bnr_sync #(
    .WIDTH(1)
  ) acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (reset_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // The shadow clears from this sampler rather than from the reset itself, so the clear comes two
  // ring cycles after the reset asserts and a core copy already under way still reads old data.
  logic reset_sampled_n;

  bnr_sync #(
    .WIDTH(1)
  ) clear_sync (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .async_in(ring_rst_n),
    .sync_out(reset_sampled_n)
  );

  // Busy, update and shift
  logic update_taken;
  logic shift_taken;

  assign ring_busy = request | acknowledge_seen | ~reset_n;
  assign update_taken = ring_update & ~ring_busy;
  assign shift_taken = ring_shift & ~ring_update & ~ring_busy;

  // Update request
  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (update_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Shadow chain
  logic shadow_clear;
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_clear = ~reset_sampled_n;
  assign shadow_enable = shift_taken | shadow_clear;

  bnr_clock_gate shadow_gate (
    .clk        (ring_clk),
    .enable     (shadow_enable),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_clear) begin
      shadow <= '0;
    end else begin
      shadow <= {ring_in, shadow[RING_LENGTH-1:1]};
    end
  end

  assign ring_out = shadow[0];

endmodule
