// Reciprocal of the normalised bilateral weight sum, without its top bit
module bnr_reciprocal (
  input  logic [7:0] index,
  output logic [7:0] fraction
);

  // Entry i is floor((2^22 + D) / 2D) with D = 4096 + 16i + 7, the reciprocal of the middle of
  // its interval of the normalised sum. It is evaluated at elaboration, so the lookup is a fixed
  // logic function of the index. Every entry lies in 256..511, so bit 8 is always set and is left out.
  function automatic logic [255:0][7:0] reciprocal_table();
    logic [255:0][7:0] entries;
    for (int entry = 0; entry < 256; entry++) begin
      int divisor;
      divisor = 4096 + 16 * entry + 7;
      entries[entry] = 8'(((1 << 22) + divisor) / (2 * divisor) - 256);
    end
    return entries;
  endfunction

  localparam logic [255:0][7:0] RECIPROCAL = reciprocal_table();

  assign fraction = RECIPROCAL[index];

endmodule
