// Simulation model of the 2048 x 64 SRAM macro, with stuck cells for the BIST tests. It behaves
// as the kit's functional model does, and A_DLY has no effect in simulation.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [0:2047];
  logic [63:0] read_word;
  int          index;

  // The BIST pins take the whole port, clock included, while A_BIST_EN is 1
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [10:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  initial begin
    index = dfr_tb_pkg::sram_paths.size();
    dfr_tb_pkg::sram_paths.push_back($sformatf("%m"));
  end

  // Stuck cells of this instance, while the bench holds them planted here
  function automatic bit planted(input logic [10:0] location);
    return dfr_tb_pkg::sram_fault_on && index == dfr_tb_pkg::sram_fault_bank
           && location == dfr_tb_pkg::sram_fault_address;
  endfunction

  function automatic logic [63:0] cells(input logic [10:0] location, input logic [63:0] word);
    if (!planted(location))
      return word;
    return (word & ~dfr_tb_pkg::sram_fault_mask)
           | (dfr_tb_pkg::sram_fault_value & dfr_tb_pkg::sram_fault_mask);
  endfunction

  // A write with A_REN also returns the word written, taken from the input side, so a stuck
  // cell shows only in a later read
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= cells(address, (memory[address] & ~mask) | (data & mask));
      if (read)
        read_word <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_word <= cells(address, memory[address]);
      if (planted(address))
        dfr_tb_pkg::sram_fault_reads++;
    end
  end

  assign A_DOUT = read_word;

endmodule
