// G1 writer of the coarse bank. G1(n, j) from the level-0 reduce is pushed two cycles after
// it arrives, so pushes keep the even phases of the arrival, to word j >> 2 of the row's slot
// on macro (j + n) mod 4. The row takes a slot when its first column arrives.
module bnr_g1_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        g1_valid,
  input  logic [6:0]  g1_column,
  input  logic [47:0] g1_quad,
  input  logic [3:0]  g1_row,
  input  logic        g1_parity,

  // Slot pool
  output logic        allocate,
  output logic [5:0]  allocate_tag,
  input  logic [2:0]  allocate_slot,
  output logic [2:0]  row_slot,

  // Push
  output logic        push_valid,
  output logic [1:0]  push_macro,
  output logic [7:0]  push_address,
  output logic [47:0] push_data
);

  // Input register
  logic        in_valid;
  logic [6:0]  in_column;
  logic [47:0] in_quad;
  logic [3:0]  in_row;
  logic        in_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_column <= g1_column;
    in_quad <= g1_quad;
    in_row <= g1_row;
    in_parity <= g1_parity;
  end

  // Slot of the row
  logic       first_column;
  logic [2:0] slot;

  assign first_column = in_valid && in_column == 7'd0;
  assign allocate = first_column;
  assign allocate_tag = {1'b0, in_parity, in_row};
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
      push_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_macro <= in_column[1:0] + in_row[1:0];
    push_address <= {slot, in_column[6:2]};
    push_data <= in_quad;
  end

endmodule
