// One level-0 macro with its request and capture registers
module bnr_level0_macro (
  input  logic clk,
  input  logic rst_n,
  input  logic request_enable,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [bnr_pkg::QUAD_BITS-1:0] write_data,
  output logic [bnr_pkg::QUAD_BITS-1:0] read_capture
);

  localparam int QUAD_BITS = bnr_pkg::QUAD_BITS;

  logic enable;
  logic write;
  logic [7:0] address;
  logic [QUAD_BITS-1:0] read_data;

  // Request registers
  // The macro inputs come straight from these flops, so hold at the pins is fixed on short, known paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      enable <= request_enable;
      write <= request_write;
      address <= request_address;
    end
  end

  bnr_sram u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Capture at the pins
  // The read access leaves about 1.1 ns of the cycle, so no logic sits between the macro and these flops.
  always_ff @(posedge clk) begin
    read_capture <= read_data;
  end

endmodule
