// Cycle counter of one pipeline step of a window or an output row, with registered flags for
// the first and the last column of the step, so that edge compares stay out of the datapath
module bnr_stage_timer #(
  parameter int INDEX_SHIFT = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [8:0] last_count,
  input  logic [6:0] last_index,
  output logic       active,
  output logic [8:0] count,
  output logic       index_first,
  output logic       index_last
);

  logic [8:0] count_next;

  assign count_next = start ? 9'd0 : count + 9'd1;

  // A start restarts the count at 0 in the next cycle, also while a previous row still runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      index_first <= 1'b0;
      index_last <= 1'b0;
    end else if (start || active) begin
      active <= start || count != last_count;
      count <= count_next;
      index_first <= (count_next >> INDEX_SHIFT) == 9'd0;
      index_last <= (count_next >> INDEX_SHIFT) == 9'(last_index);
    end
  end

endmodule
