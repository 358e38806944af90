// R1 writer of the coarse bank. The bilateral returns one plane a cycle. The four planes of
// column j are collected and pushed as one word in the next phase 1, to word j >> 2 of the
// row's slot on macro (j + 2m) mod 4. The row takes a slot when its first word is pushed.
module bnr_r1_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // Bilateral results
  input  logic        result_valid,
  input  logic [1:0]  result_plane,
  input  logic [11:0] result_r1,
  input  logic [7:0]  result_tag,

  // Row being fed to the bilateral
  input  logic [3:0]  feed_row,
  input  logic        feed_parity,

  // Slot pool
  output logic        allocate,
  output logic [5:0]  allocate_tag,
  input  logic [2:0]  allocate_slot,

  // Push
  output logic        push_valid,
  output logic [1:0]  push_macro,
  output logic [7:0]  push_address,
  output logic [47:0] push_data
);

  // Row of the results, taken at the first sample of the row
  logic [3:0] row_low;
  logic       row_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_low <= '0;
      row_parity <= 1'b0;
    end else if (result_valid && result_plane == 2'd0 && result_tag[6:0] == 7'd0) begin
      row_low <= feed_row;
      row_parity <= feed_parity;
    end
  end

  // Word assembly
  logic [2:0][11:0] assembly;
  logic [47:0]      ready_data;
  logic [6:0]       ready_column;
  logic             ready_odd_row;
  logic             ready;
  logic             issue;

  always_ff @(posedge clk) begin
    if (result_valid && result_plane != 2'd3) begin
      assembly[result_plane] <= result_r1;
    end
    if (result_valid && result_plane == 2'd3) begin
      ready_data <= {result_r1, assembly[2], assembly[1], assembly[0]};
      ready_column <= result_tag[6:0];
      ready_odd_row <= result_tag[7];
    end
  end

  assign issue = ready && phase == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (result_valid && result_plane == 2'd3) begin
      ready <= 1'b1;
    end else if (issue) begin
      ready <= 1'b0;
    end
  end

  // Slot of the row
  logic       first_column;
  logic [2:0] row_slot;
  logic [2:0] slot;

  assign first_column = issue && ready_column == 7'd0;
  assign allocate = first_column;
  assign allocate_tag = {1'b1, row_parity, row_low};
  assign slot = first_column ? allocate_slot : row_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slot <= '0;
    end else if (first_column) begin
      row_slot <= allocate_slot;
    end
  end

  // Push register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    push_macro <= ready_column[1:0] + {ready_odd_row, 1'b0};
    push_address <= {slot, ready_column[6:2]};
    push_data <= ready_data;
  end

  // Checks
  always @(posedge clk) if (rst_n) begin
    assert (!(ready && !issue && result_valid && result_plane == 2'd3))
      else $error("R1 word overtaken before its push");
  end

endmodule
