// Simulation model of the 256x48 SRAM macro, with access counters and faults for the memory self-test
package bnr_sram_model_pkg;

  bit faults_armed = 1'b0;
  int unsigned accesses [16] = '{default: 0};
  int unsigned reads [16] = '{default: 0};
  int unsigned writes [16] = '{default: 0};

  // A value of 0 to 15 moves the plusargs' fault to that macro, with its class, word and bit
  int fault_macro_override = -1;

endpackage


// Behaves as the kit's functional model, and counts every access of its macro index in the
// package. The index comes from the instance path (level-0 macros 0 to 11, coarse macros 12 to
// 15). One instance, chosen by plusargs or by the package's override, can carry one cell or
// decoder fault, which acts only while the package's faults_armed is set.
module RM_IHPSG13_1P_256x48_c2_bm_bist #(
  parameter int MACRO_INDEX = -1
) (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_AT = 1;
  localparam int FAULT_TRANSITION = 2;
  localparam int FAULT_ADDRESS = 3;
  localparam int FAULT_COUPLING = 4;

  logic [47:0] memory [0:255];
  logic [47:0] read_data;
  int          index = -1;
  int          fault = FAULT_NONE;
  string       fault_name;
  int          fault_macro = -1;

  // Fault word away from both ends, so that the coupled word above it needs no wrap
  int          fault_word = 90;
  int          fault_alias = 165;
  int          fault_bit = 24;
  logic [7:0]  fault_address = '0;
  logic [7:0]  alias_address = '0;

  // Port select
  wire        bist = A_BIST_EN == 1'b1;
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        enable = bist ? A_BIST_MEN : A_MEN;
  wire        write = bist ? A_BIST_WEN : A_WEN;
  wire        read = bist ? A_BIST_REN : A_REN;
  wire [7:0]  address = bist ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [47:0] mask = bist ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  // Macro index from the path
  function automatic int index_from_path(string path);
    string flat = "";
    string level0 = "u_level0.g_macro[";
    string coarse = "u_coarse.u_bank.g_macro[";
    int    first;
    int    last;
    int    number;
    int    limit = 0;
    int    offset = 0;

    // A netlist escapes the flattened name, so backslashes and spaces are dropped
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        flat = {flat, path.substr(i, i)};

    for (int i = 0; i + coarse.len() <= flat.len() && limit == 0; i++)
      if (flat.substr(i, i + coarse.len() - 1) == coarse) begin
        first = i + coarse.len();
        limit = 4;
        offset = 12;
      end
    for (int i = 0; i + level0.len() <= flat.len() && limit == 0; i++)
      if (flat.substr(i, i + level0.len() - 1) == level0) begin
        first = i + level0.len();
        limit = 12;
      end
    if (limit == 0)
      return -1;

    last = first;
    while (last < flat.len() && flat[last] >= "0" && flat[last] <= "9")
      last++;
    if (last == first || last == flat.len() || flat[last] != "]")
      return -1;
    number = flat.substr(first, last - 1).atoi();
    if (number >= limit)
      return -1;
    return offset + number;
  endfunction

  // Index and fault
  initial begin
    if (MACRO_INDEX >= 0 && MACRO_INDEX < 16)
      index = MACRO_INDEX;
    else if (MACRO_INDEX == -1)
      index = index_from_path($sformatf("%m"));
    else
      $error("sram model %m: MACRO_INDEX %0d is out of range", MACRO_INDEX);

    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      void'($value$plusargs("sram_fault_macro=%d", fault_macro));
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_alias=%d", fault_alias));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));

      case (fault_name)
        "stuck_at": fault = FAULT_STUCK_AT;
        "transition": fault = FAULT_TRANSITION;
        "address": fault = FAULT_ADDRESS;
        "coupling": fault = FAULT_COUPLING;
        default: $error("sram model %m: unknown fault class '%s'", fault_name);
      endcase
      if (fault_macro < 0 || fault_macro > 15) begin
        $error("sram model %m: +sram_fault_macro=%0d is out of range 0 to 15", fault_macro);
        fault = FAULT_NONE;
      end
      if (fault_word < 0 || fault_word > 255 || fault_alias < 0 || fault_alias > 255) begin
        $error("sram model %m: fault word %0d or alias %0d is out of range 0 to 255", fault_word, fault_alias);
        fault = FAULT_NONE;
      end
      if (fault == FAULT_ADDRESS && fault_alias == fault_word) begin
        $error("sram model %m: the alias address equals the fault word %0d", fault_word);
        fault = FAULT_NONE;
      end
      if (fault_bit < 0 || fault_bit > 47) begin
        $error("sram model %m: +sram_fault_bit=%0d is out of range 0 to 47", fault_bit);
        fault = FAULT_NONE;
      end
      fault_address = 8'(fault_word);
      alias_address = 8'(fault_alias);
    end

    if (fault != FAULT_NONE && index >= 0 && index == fault_macro)
      $display("sram model: %s fault in macro %0d (%m), word %0d bit %0d, %s", fault_name, index, fault_word,
               fault_bit, fault == FAULT_STUCK_AT ? "the bit stuck at 1" :
               fault == FAULT_TRANSITION ? "the bit cannot rise" :
               fault == FAULT_ADDRESS ? $sformatf("address %0d reaches this word instead of its own", fault_alias) :
               $sformatf("the bit rising inverts it in word %0d", (fault_word + 1) % 256));
  end

  // Core
  always @(posedge clock) begin
    logic        active;
    logic [7:0]  target;
    logic [47:0] stored;
    logic [47:0] written;
    logic [47:0] stuck;
    int          site;

    // Faulty macro
    site = fault_macro;
    if (bnr_sram_model_pkg::fault_macro_override >= 0 && bnr_sram_model_pkg::fault_macro_override < 16)
      site = bnr_sram_model_pkg::fault_macro_override;
    active = bnr_sram_model_pkg::faults_armed && fault != FAULT_NONE && index >= 0 && index == site;
    target = address;
    if (active && fault == FAULT_ADDRESS && address == alias_address)
      target = fault_address;
    stored = memory[target];
    written = (stored & ~mask) | (data & mask);
    stuck = '0;
    if (active && fault == FAULT_STUCK_AT && target == fault_address)
      stuck[fault_bit] = 1'b1;

    if (enable == 1'b1 && write == 1'b1) begin
      if (active && fault == FAULT_TRANSITION && target == fault_address && stored[fault_bit] == 1'b0)
        written[fault_bit] = 1'b0;
      if (active && fault == FAULT_COUPLING && target == fault_address
          && stored[fault_bit] == 1'b0 && written[fault_bit] == 1'b1)
        memory[target + 8'd1][fault_bit] <= ~memory[target + 8'd1][fault_bit];
      memory[target] <= written;
      if (read == 1'b1)
        read_data <= written | stuck;
    end
    else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= stored | stuck;
    end

    // Counters
    if (index >= 0 && enable == 1'b1 && (write == 1'b1 || read == 1'b1)) begin
      bnr_sram_model_pkg::accesses[index] <= bnr_sram_model_pkg::accesses[index] + 1;
      if (write == 1'b1)
        bnr_sram_model_pkg::writes[index] <= bnr_sram_model_pkg::writes[index] + 1;
      else
        bnr_sram_model_pkg::reads[index] <= bnr_sram_model_pkg::reads[index] + 1;
    end
  end

endmodule
