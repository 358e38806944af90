// Schedule clock gate and the hold count after a stripe's last quad. The gate closes for every
// edge that follows an idle sample, so the whole schedule behind the input register stands still
// while the stream pauses. The hold count runs on the free clock and ends the wait for the next
// stripe after GAP_HOLD idle samples, so that the last stripe of a frame drains in bounded time.
module bnr_schedule_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic hold_wait,
  output logic hold_expired,
  output logic schedule_clk
);

  localparam int GAP_HOLD = bnr_pkg::GAP_HOLD;
  localparam int COUNT_BITS = $clog2(GAP_HOLD + 1);

  // Hold count
  logic [COUNT_BITS-1:0] hold_count;

  assign hold_expired = hold_count == COUNT_BITS'(GAP_HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_wait) begin
      hold_count <= '0;
    end else if (!advance && !hold_expired) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // Schedule clock gate
  bnr_clock_gate schedule_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (schedule_clk)
  );

endmodule
