// Carrier partition: deframing pipeline, frame buffer and BIST collars of one carrier
module dfr_carrier
  import dfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Carrier symbols
  input  logic                 car_valid,
  input  logic [SYM_W-1:0]     car_i,
  input  logic [SYM_W-1:0]     car_q,

  // Register bus
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [5:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // Finished-frame descriptor
  output logic                 dsc_valid,
  output logic [INFO_W-1:0]    dsc_info,
  input  logic                 dsc_ack,
  input  logic                 dsc_taken,

  // Drain
  input  logic                 rd_start,
  input  logic                 rd_credit,
  output logic                 rd_valid,
  output logic [WORD_W-1:0]    rd_data,
  output logic                 rd_last,

  // Memory BIST
  input  logic                 bist_quiesce,
  output logic                 bist_idle,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic [1:0]           bist_pat,
  input  logic                 bist_inv,
  input  logic                 bist_cmp,
  output logic [BANKS-1:0]     bist_fail,
  output logic [BANKS*6-1:0]   bist_bit,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [CAR_CHAINS-1:0] scan_in,
  output logic [CAR_CHAINS-1:0] scan_out
);

endmodule
