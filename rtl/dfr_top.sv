// Deframer top: four carrier partitions, descriptor queue, dispatch, crossbar, AHB-Lite, TAP and memory BIST
module dfr_top
  import dfr_pkg::*;
#(
  parameter int DESC_DEPTH = 16
)(
  // Core clock and reset
  input  logic                 clk,
  input  logic                 rst_n,

  // Carriers
  input  logic                 car0_valid,
  input  logic [SYM_W-1:0]     car0_i,
  input  logic [SYM_W-1:0]     car0_q,
  input  logic                 car1_valid,
  input  logic [SYM_W-1:0]     car1_i,
  input  logic [SYM_W-1:0]     car1_q,
  input  logic                 car2_valid,
  input  logic [SYM_W-1:0]     car2_i,
  input  logic [SYM_W-1:0]     car2_q,
  input  logic                 car3_valid,
  input  logic [SYM_W-1:0]     car3_i,
  input  logic [SYM_W-1:0]     car3_q,

  // Decoder ports
  output logic                 dec0_valid,
  input  logic                 dec0_ready,
  output logic [WORD_W-1:0]    dec0_data,
  output logic                 dec0_last,
  output logic [DESC_W-1:0]    dec0_desc,
  output logic                 dec1_valid,
  input  logic                 dec1_ready,
  output logic [WORD_W-1:0]    dec1_data,
  output logic                 dec1_last,
  output logic [DESC_W-1:0]    dec1_desc,
  output logic                 dec2_valid,
  input  logic                 dec2_ready,
  output logic [WORD_W-1:0]    dec2_data,
  output logic                 dec2_last,
  output logic [DESC_W-1:0]    dec2_desc,

  // AHB-Lite slave
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // TAP
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tap_tms,
  input  logic                 tap_tdi,
  output logic                 tap_tdo,

  // Scan
  input  logic                 scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

endmodule
