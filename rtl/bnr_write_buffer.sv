// Four-entry write buffer of one coarse macro. Entries leave oldest first, one per commit.
// A read address is compared with every held entry, and a matching entry can be read by
// its index in the next cycle, because the pick that found the match commits nothing.
module bnr_write_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Push from the writers
  input  logic        push_valid,
  input  logic [7:0]  push_address,
  input  logic [47:0] push_data,

  // Read compare
  input  logic [7:0]  read_address,
  output logic        hit,
  output logic [1:0]  hit_index,

  // Entry read by index
  input  logic [1:0]  entry_index,
  output logic [47:0] entry_data,

  // Commit of the oldest entry
  input  logic        pop,
  output logic        nonempty,
  output logic [7:0]  oldest_address,
  output logic [47:0] oldest_data
);

  localparam int ENTRIES = bnr_pkg::WRITE_BUFFER_DEPTH;

  logic [ENTRIES-1:0][7:0]  address;
  logic [ENTRIES-1:0][47:0] data;
  logic [2:0]               count;
  logic [ENTRIES-1:0]       match;
  logic [2:0]               push_index;

  // Address compare
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = (3'(i) < count) && (address[i] == read_address);
    end
  end

  assign hit = |match;

  always_comb begin
    hit_index = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        hit_index = 2'(i);
      end
    end
  end

  assign entry_data = data[entry_index];
  assign nonempty = (count != 3'd0);
  assign oldest_address = address[0];
  assign oldest_data = data[0];

  // Fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push_valid) - 3'(pop && nonempty);
    end
  end

  // Entries shift down on a commit, a push lands behind the last held entry
  assign push_index = count - 3'(pop && nonempty);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_valid && push_index == 3'(i)) begin
        address[i] <= push_address;
        data[i] <= push_data;
      end else if (pop && nonempty && i < ENTRIES - 1) begin
        address[i] <= address[i + 1];
        data[i] <= data[i + 1];
      end
    end
  end

  // Checks
  always @(posedge clk) if (rst_n) begin
    assert (!(push_valid && count == 3'(ENTRIES) && !pop))
      else $error("coarse write buffer overflow");
    assert ($countones(match) <= 1)
      else $error("coarse write buffer holds one address twice");
  end

endmodule
