// SRAM macro with one cell stuck at 1 in bank 1 of carrier 2 (macro 9): address 0x2A5, bit 37
//
// It stands in for the kit's wrapper of the macro and uses the kit's behavioral core, with every
// write to the faulty word forced to 1 in the faulty bit, on either port.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [10:0] A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [10:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam [10:0] FAULT_ADDR = 11'h2A5;
  localparam integer FAULT_BIT = 37;

  // Only the instance of macro 9 is faulty
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic faulty = 1'b0;

  initial begin
    faulty = contains($sformatf("%m"), "u_car2") && contains($sformatf("%m"), "g_bank[1]");
  end

  wire [63:0] fault_mask = 64'd1 << FAULT_BIT;
  wire [63:0] din        = (faulty && A_ADDR == FAULT_ADDR) ? A_DIN | fault_mask : A_DIN;
  wire [63:0] bist_din   = (faulty && A_BIST_ADDR == FAULT_ADDR) ? A_BIST_DIN | fault_mask : A_BIST_DIN;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (11)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
