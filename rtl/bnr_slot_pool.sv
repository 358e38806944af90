// Seven row slots shared by the G1 and R1 rows of the coarse bank. A slot holds a tag of
// row kind, stripe parity and row mod 16, is handed out lowest first when a row's first word
// is pushed, and is found again by tag. An allocation does not see a release of the same cycle.
module bnr_slot_pool #(
  parameter int LOOKUPS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Allocation
  input  logic                    allocate,
  input  logic [5:0]              allocate_tag,
  output logic [2:0]              allocate_slot,

  // Release
  input  logic [6:0]              release_mask,

  // Lookups by tag
  input  logic [LOOKUPS-1:0][5:0] lookup_tag,
  output logic [LOOKUPS-1:0][2:0] lookup_slot,
  output logic [LOOKUPS-1:0]      lookup_found
);

  localparam int SLOTS = bnr_pkg::COARSE_SLOTS;

  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0][5:0]  tag;
  logic                   free_found;

  // Lowest free slot
  always_comb begin
    allocate_slot = 3'd0;
    free_found = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        allocate_slot = 3'(i);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate && allocate_slot == 3'(i)) begin
          busy[i] <= 1'b1;
        end else if (release_mask[i]) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (allocate) begin
      tag[allocate_slot] <= allocate_tag;
    end
  end

  // Tag match
  always_comb begin
    for (int port = 0; port < LOOKUPS; port++) begin
      lookup_slot[port] = 3'd0;
      lookup_found[port] = 1'b0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (busy[i] && tag[i] == lookup_tag[port]) begin
          lookup_slot[port] = 3'(i);
          lookup_found[port] = 1'b1;
        end
      end
    end
  end

  // Checks
  always @(posedge clk) if (rst_n) begin
    assert (!allocate || free_found)
      else $error("coarse slot pool: no free slot among seven");
    assert ((release_mask & ~busy) == '0)
      else $error("coarse slot pool: release of a free slot");
    for (int i = 0; i < SLOTS; i++) begin
      assert (!(allocate && busy[i] && tag[i] == allocate_tag))
        else $error("coarse slot pool: tag allocated twice");
    end
  end

endmodule
