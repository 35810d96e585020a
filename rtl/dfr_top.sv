// Deframer top: four carrier partitions, descriptor queue, dispatch, crossbar, AHB-Lite, TAP and memory BIST
module dfr_top
  import dfr_pkg::*;
#(
  // Trial synthesis put the top's own logic at 12,677 cells with 16 entries, 12,937 with 18 and
  // 13,172 with 19, so 18 lies nearest the 13,000 planned.
  parameter int DESC_DEPTH = 18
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

  localparam logic [31:0] ID_CODE = 32'h1DF40001;

  logic scan_mode;

  // Reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;
  logic tap_rst_n;

  dfr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The fabric end takes hresetn as it comes: AHB-Lite releases HRESETn in step with HCLK, and a
  // synchronizer here would leave the slave in reset for two cycles in which a transfer could
  // already be on the bus.
  assign fabric_rst_n = hresetn;

  // No scan bypass here: the TAP is not on a chain, and scan_mode comes from a register that
  // this reset clears, so a bypass would let a change of scan_mode glitch the TAP's own reset.
  dfr_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .scan_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  // Carrier input registers at the west edge
  logic [CARRIERS-1:0]            car_valid_in;
  logic [CARRIERS-1:0][SYM_W-1:0] car_i_in;
  logic [CARRIERS-1:0][SYM_W-1:0] car_q_in;
  logic [CARRIERS-1:0]            car_valid_q;
  logic [CARRIERS-1:0][SYM_W-1:0] car_i_q;
  logic [CARRIERS-1:0][SYM_W-1:0] car_q_q;

  assign car_valid_in = {car3_valid, car2_valid, car1_valid, car0_valid};
  assign car_i_in     = {car3_i, car2_i, car1_i, car0_i};
  assign car_q_in     = {car3_q, car2_q, car1_q, car0_q};

  for (genvar k = 0; k < CARRIERS; k++) begin : g_car_in
    logic symbol_clk;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        car_valid_q[k] <= 1'b0;
      end else begin
        car_valid_q[k] <= car_valid_in[k];
      end
    end

    dfr_clock_gate u_symbol_gate (
      .clk     (clk),
      .enable  (car_valid_in[k]),
      .scan_en (scan_en),
      .gclk    (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        car_i_q[k] <= '0;
        car_q_q[k] <= '0;
      end else begin
        car_i_q[k] <= car_i_in[k];
        car_q_q[k] <= car_q_in[k];
      end
    end
  end

  // Partition signals
  logic [CARRIERS-1:0]              reg_req;
  logic                             reg_we;
  logic [5:0]                       reg_addr;
  logic [REG_DATA_W-1:0]            reg_wdata;
  logic [CARRIERS-1:0]              reg_ack;
  logic [CARRIERS-1:0][31:0]        reg_rdata;
  logic [CARRIERS-1:0]              dsc_valid;
  logic [CARRIERS-1:0][INFO_W-1:0]  dsc_info;
  logic [CARRIERS-1:0]              dsc_ack;
  logic [CARRIERS-1:0]              dsc_taken;
  logic [CARRIERS-1:0]              rd_start;
  logic [CARRIERS-1:0]              rd_credit;
  logic [CARRIERS-1:0]              rd_valid;
  logic [CARRIERS-1:0][WORD_W-1:0]  rd_data;
  logic [CARRIERS-1:0]              rd_last;
  logic                             bist_stop;
  logic                             bist_quiesce;
  logic [CARRIERS-1:0]              bist_idle;
  logic                             bist_en;
  logic                             bist_men;
  logic                             bist_wen;
  logic                             bist_ren;
  logic [BANK_ADDR_W-1:0]           bist_addr;
  logic [1:0]                       bist_pat;
  logic                             bist_inv;
  logic                             bist_cmp;
  logic [CARRIERS-1:0][BANKS-1:0]   bist_fail;
  logic [CARRIERS-1:0][BANKS*6-1:0] bist_bit;

  // Carrier partitions
  dfr_carrier u_car0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .car_valid    (car_valid_q[0]),
    .car_i        (car_i_q[0]),
    .car_q        (car_q_q[0]),
    .reg_req      (reg_req[0]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[0]),
    .reg_rdata    (reg_rdata[0]),
    .dsc_valid    (dsc_valid[0]),
    .dsc_info     (dsc_info[0]),
    .dsc_ack      (dsc_ack[0]),
    .dsc_taken    (dsc_taken[0]),
    .rd_start     (rd_start[0]),
    .rd_credit    (rd_credit[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .rd_last      (rd_last[0]),
    .bist_quiesce (bist_quiesce),
    .bist_idle    (bist_idle[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pat     (bist_pat),
    .bist_inv     (bist_inv),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[0]),
    .bist_bit     (bist_bit[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dfr_carrier u_car1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .car_valid    (car_valid_q[1]),
    .car_i        (car_i_q[1]),
    .car_q        (car_q_q[1]),
    .reg_req      (reg_req[1]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[1]),
    .reg_rdata    (reg_rdata[1]),
    .dsc_valid    (dsc_valid[1]),
    .dsc_info     (dsc_info[1]),
    .dsc_ack      (dsc_ack[1]),
    .dsc_taken    (dsc_taken[1]),
    .rd_start     (rd_start[1]),
    .rd_credit    (rd_credit[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .rd_last      (rd_last[1]),
    .bist_quiesce (bist_quiesce),
    .bist_idle    (bist_idle[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pat     (bist_pat),
    .bist_inv     (bist_inv),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[1]),
    .bist_bit     (bist_bit[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dfr_carrier u_car2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .car_valid    (car_valid_q[2]),
    .car_i        (car_i_q[2]),
    .car_q        (car_q_q[2]),
    .reg_req      (reg_req[2]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[2]),
    .reg_rdata    (reg_rdata[2]),
    .dsc_valid    (dsc_valid[2]),
    .dsc_info     (dsc_info[2]),
    .dsc_ack      (dsc_ack[2]),
    .dsc_taken    (dsc_taken[2]),
    .rd_start     (rd_start[2]),
    .rd_credit    (rd_credit[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .rd_last      (rd_last[2]),
    .bist_quiesce (bist_quiesce),
    .bist_idle    (bist_idle[2]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pat     (bist_pat),
    .bist_inv     (bist_inv),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[2]),
    .bist_bit     (bist_bit[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dfr_carrier u_car3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .car_valid    (car_valid_q[3]),
    .car_i        (car_i_q[3]),
    .car_q        (car_q_q[3]),
    .reg_req      (reg_req[3]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[3]),
    .reg_rdata    (reg_rdata[3]),
    .dsc_valid    (dsc_valid[3]),
    .dsc_info     (dsc_info[3]),
    .dsc_ack      (dsc_ack[3]),
    .dsc_taken    (dsc_taken[3]),
    .rd_start     (rd_start[3]),
    .rd_credit    (rd_credit[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .rd_last      (rd_last[3]),
    .bist_quiesce (bist_quiesce),
    .bist_idle    (bist_idle[3]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pat     (bist_pat),
    .bist_inv     (bist_inv),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[3]),
    .bist_bit     (bist_bit[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Descriptor queue, dispatch and crossbar
  logic [CARRIERS-1:0]             head_valid;
  logic [CARRIERS-1:0][INFO_W-1:0] head_info;
  logic [CARRIERS-1:0]             pop;
  logic [CARRIERS-1:0][5:0]        held;
  logic                            dispatch_enable;
  logic                            grant_valid;
  logic [1:0]                      grant_carrier;
  logic [1:0]                      grant_port;
  logic                            dispatch_idle;
  logic [PORTS-1:0]                dec_valid;
  logic [PORTS-1:0][WORD_W-1:0]    dec_data;
  logic [PORTS-1:0]                dec_last;
  logic [PORTS-1:0][DESC_W-1:0]    dec_desc;
  logic [PORTS-1:0]                dec_ready;
  logic [PORTS-1:0]                port_done;
  logic                            fifos_empty;

  dfr_desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .dsc_valid  (dsc_valid),
    .dsc_info   (dsc_info),
    .dsc_ack    (dsc_ack),
    .dsc_taken  (dsc_taken),
    .flush      (bist_stop),
    .head_valid (head_valid),
    .head_info  (head_info),
    .pop        (pop),
    .held       (held)
  );

  dfr_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (dispatch_enable),
    .stop          (bist_stop),
    .head_valid    (head_valid),
    .port_done     (port_done),
    .pop           (pop),
    .grant_valid   (grant_valid),
    .grant_carrier (grant_carrier),
    .grant_port    (grant_port),
    .idle          (dispatch_idle)
  );

  dfr_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_carrier (grant_carrier),
    .grant_port    (grant_port),
    .grant_info    (head_info[grant_carrier]),
    .rd_start      (rd_start),
    .rd_credit     (rd_credit),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_desc      (dec_desc),
    .dec_ready     (dec_ready),
    .port_done     (port_done),
    .fifos_empty   (fifos_empty)
  );

  // Decoder ports
  assign dec_ready  = {dec2_ready, dec1_ready, dec0_ready};
  assign dec0_valid = dec_valid[0];
  assign dec0_data  = dec_data[0];
  assign dec0_last  = dec_last[0];
  assign dec0_desc  = dec_desc[0];
  assign dec1_valid = dec_valid[1];
  assign dec1_data  = dec_data[1];
  assign dec1_last  = dec_last[1];
  assign dec1_desc  = dec_desc[1];
  assign dec2_valid = dec_valid[2];
  assign dec2_data  = dec_data[2];
  assign dec2_last  = dec_last[2];
  assign dec2_desc  = dec_desc[2];

  // Register access from the fabric
  logic        bus_start;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [REG_DATA_W-1:0] bus_wdata;
  logic        bus_idle;
  logic        bus_done;
  logic        bus_core_ready;
  logic [31:0] bus_rdata;
  logic        regs_strobe;
  logic        regs_write;
  logic [9:0]  regs_addr;
  logic [REG_DATA_W-1:0] regs_wdata;
  logic        regs_done;
  logic [31:0] regs_rdata;
  logic [23:0] bist_status;

  dfr_ahb_slave u_ahb (
    .hclk           (hclk),
    .hrst_n         (fabric_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .bus_start      (bus_start),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_idle       (bus_idle),
    .bus_done       (bus_done),
    .bus_core_ready (bus_core_ready),
    .bus_rdata      (bus_rdata)
  );

  dfr_reg_bridge u_bridge (
    .hclk         (hclk),
    .hrst_n       (fabric_rst_n),
    .scan_en      (scan_en),
    .h_start      (bus_start),
    .h_write      (bus_write),
    .h_addr       (bus_addr),
    .h_wdata      (bus_wdata),
    .h_idle       (bus_idle),
    .h_done       (bus_done),
    .h_core_ready (bus_core_ready),
    .h_rdata      (bus_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .c_strobe     (regs_strobe),
    .c_write      (regs_write),
    .c_addr       (regs_addr),
    .c_wdata      (regs_wdata),
    .c_done       (regs_done),
    .c_rdata      (regs_rdata)
  );

  dfr_regs #(
    .ID_CODE (ID_CODE)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .strobe          (regs_strobe),
    .write           (regs_write),
    .addr            (regs_addr),
    .wdata           (regs_wdata),
    .done            (regs_done),
    .rdata           (regs_rdata),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .dispatch_enable (dispatch_enable),
    .held            (held),
    .port_done       (port_done),
    .bist_status     (bist_status)
  );

  // Test access port and memory BIST
  logic                   tap_up;
  logic                   run_req;
  logic                   run_ack;
  logic                   run_ready;
  logic                   bist_started;
  logic                   bist_done;
  logic                   result_pass;
  logic [3:0]             result_macro;
  logic [BANK_ADDR_W-1:0] result_addr;
  logic [5:0]             result_bit;

  dfr_tap #(
    .ID_CODE (ID_CODE)
  ) u_tap (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .scan_mode    (scan_mode),
    .tap_up       (tap_up),
    .run_req      (run_req),
    .run_ack      (run_ack),
    .run_ready    (run_ready),
    .bist_started (bist_started),
    .bist_done    (bist_done),
    .result_pass  (result_pass),
    .result_macro (result_macro),
    .result_addr  (result_addr),
    .result_bit   (result_bit)
  );

  dfr_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run_req       (run_req),
    .tap_up        (tap_up),
    .run_ack       (run_ack),
    .run_ready     (run_ready),
    .stop          (bist_stop),
    .quiesce       (bist_quiesce),
    .carrier_idle  (bist_idle),
    .dispatch_idle (dispatch_idle),
    .fifos_empty   (fifos_empty),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pat      (bist_pat),
    .bist_inv      (bist_inv),
    .bist_cmp      (bist_cmp),
    .bist_fail     (bist_fail),
    .bist_bit      (bist_bit),
    .started       (bist_started),
    .done          (bist_done),
    .result_pass   (result_pass),
    .result_macro  (result_macro),
    .result_addr   (result_addr),
    .result_bit    (result_bit),
    .status        (bist_status)
  );

endmodule
