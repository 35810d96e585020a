// BIST collar of one bank: registered command, data patterns, read-data capture and compare.
// The broadcast command is registered once more here and drives the bank's BIST pins. The read
// data of a compared read is captured one cycle after the pins carried it and checked in the next
// cycle against the pattern of the delayed command, which the controller supplies. In scan mode
// every enable into the bank is forced low and the capture register, which the functional reads
// share, loads the write data instead of the macro output.
module dfr_bist_collar
  import dfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  // Broadcast command from the partition input register
  input  logic                   cmd_en,
  input  logic                   cmd_men,
  input  logic                   cmd_wen,
  input  logic                   cmd_ren,
  input  logic [BANK_ADDR_W-1:0] cmd_addr,
  input  logic [1:0]             cmd_pat,
  input  logic                   cmd_inv,

  // Command delayed to the capture cycle and to the check cycle
  input  logic                   capture_cmp,
  input  logic [BANK_ADDR_W-1:0] check_addr,
  input  logic [1:0]             check_pat,
  input  logic                   check_inv,
  input  logic                   check_cmp,

  // Functional access from the buffer controller
  input  logic                   func_men,
  input  logic                   func_wen,
  input  logic                   func_ren,
  input  logic [BANK_ADDR_W-1:0] func_addr,
  input  logic [WORD_W-1:0]      func_din,
  input  logic                   func_capture,

  // Bank pins
  output logic                   sram_men,
  output logic                   sram_wen,
  output logic                   sram_ren,
  output logic [BANK_ADDR_W-1:0] sram_addr,
  output logic [WORD_W-1:0]      sram_din,
  input  logic [WORD_W-1:0]      sram_dout,
  output logic                   sram_bist_en,
  output logic                   sram_bist_men,
  output logic                   sram_bist_wen,
  output logic                   sram_bist_ren,
  output logic [BANK_ADDR_W-1:0] sram_bist_addr,
  output logic [WORD_W-1:0]      sram_bist_din,

  // Captured read data and compare result
  output logic [WORD_W-1:0]      read_data,
  output logic                   fail,
  output logic [5:0]             fail_bit
);

  // Data pattern of a BIST word
  function automatic logic [WORD_W-1:0] pattern(
    input logic [BANK_ADDR_W-1:0] addr,
    input logic [1:0]             pat,
    input logic                   inv
  );
    logic [WORD_W-1:0] word;
    for (int j = 0; j < WORD_W; j++) begin
      case (pat)
        PAT_CHECKER: word[j] = (j % 2 == 1) ^ addr[0];
        PAT_ADDRESS: word[j] = addr[j % BANK_ADDR_W] ^ ((j / BANK_ADDR_W) % 2 == 1);
        default:     word[j] = 1'b0;
      endcase
    end
    return word ^ {WORD_W{inv}};
  endfunction

  // Command register
  logic                   en_q;
  logic                   men_q;
  logic                   wen_q;
  logic                   ren_q;
  logic [BANK_ADDR_W-1:0] addr_q;
  logic [1:0]             pat_q;
  logic                   inv_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q   <= 1'b0;
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      pat_q  <= PAT_SOLID;
      inv_q  <= 1'b0;
    end else begin
      en_q   <= cmd_en;
      men_q  <= cmd_men;
      wen_q  <= cmd_wen;
      ren_q  <= cmd_ren;
      addr_q <= cmd_addr;
      pat_q  <= cmd_pat;
      inv_q  <= cmd_inv;
    end
  end

  // Bank pins
  assign sram_men       = func_men & ~scan_mode;
  assign sram_wen       = func_wen;
  assign sram_ren       = func_ren;
  assign sram_addr      = func_addr;
  assign sram_din       = func_din;
  assign sram_bist_en   = en_q & ~scan_mode;
  assign sram_bist_men  = men_q & ~scan_mode;
  assign sram_bist_wen  = wen_q;
  assign sram_bist_ren  = ren_q;
  assign sram_bist_addr = addr_q;
  assign sram_bist_din  = pattern(addr_q, pat_q, inv_q);

  // Read-data capture
  // The macro output arrives late in the cycle, so it goes straight into this register. The only
  // cell in front of it is the scan-mode select, whose select input is static in functional mode.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = func_capture | capture_cmp | scan_mode;

  dfr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (scan_mode) begin
      read_data <= func_din;
    end else begin
      read_data <= sram_dout;
    end
  end

  // Compare and lowest failing bit
  logic [WORD_W-1:0] difference;
  logic [5:0]        lowest_bit;

  assign difference = read_data ^ pattern(check_addr, check_pat, check_inv);

  // Two levels of eight keep the encoder short; a plain scan over all 64 bits is not
  // shortened by synthesis and misses the clock.
  always_comb begin
    logic [7:0]      group_any;
    logic [7:0][2:0] group_bit;
    logic [2:0]      group;

    for (int g = 0; g < 8; g++) begin
      group_any[g] = |difference[8 * g +: 8];
      group_bit[g] = '0;
      for (int k = 7; k >= 0; k--) begin
        if (difference[8 * g + k]) begin
          group_bit[g] = 3'(k);
        end
      end
    end

    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    lowest_bit = {group, group_bit[group]};
  end

  assign fail     = check_cmp & (|difference);
  assign fail_bit = check_cmp ? lowest_bit : 6'd0;

endmodule
