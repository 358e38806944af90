// Reset synchroniser: asynchronous assert, two-flop release, bypassed in scan mode
module bnr_reset_sync (
  input  logic clk,
  input  logic rst_n_port,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = scan_mode ? rst_n_port : second_stage;

endmodule
