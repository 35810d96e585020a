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
  input  logic [REG_DATA_W-1:0] reg_wdata,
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
  // Read only by the chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CAR_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CAR_CHAINS-1:0] scan_out
);

  logic sys_rst_n;

  // Reset synchronizer
  dfr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sys_rst_n)
  );

  // Input registers
  logic              in_valid;
  logic [SYM_W-1:0]  in_i;
  logic [SYM_W-1:0]  in_q;
  logic              req_q;
  logic              we_q;
  logic [5:0]        addr_q;
  logic [REG_DATA_W-1:0] wdata_q;
  logic              dsc_ack_q;
  logic              dsc_taken_q;
  logic              quiesce_q;

  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      in_valid    <= 1'b0;
      in_i        <= '0;
      in_q        <= '0;
      req_q       <= 1'b0;
      we_q        <= 1'b0;
      addr_q      <= '0;
      wdata_q     <= '0;
      dsc_ack_q   <= 1'b0;
      dsc_taken_q <= 1'b0;
      quiesce_q   <= 1'b0;
    end else begin
      in_valid    <= car_valid;
      in_i        <= car_i;
      in_q        <= car_q;
      req_q       <= reg_req;
      we_q        <= reg_we;
      addr_q      <= reg_addr;
      wdata_q     <= reg_wdata;
      dsc_ack_q   <= dsc_ack;
      dsc_taken_q <= dsc_taken;
      quiesce_q   <= bist_quiesce;
    end
  end

  // Working configuration and status
  logic        detect_enable;
  logic [15:0] cfg_sof_thresh;
  logic [7:0]  cfg_plsc_thresh;
  logic [7:0]  cfg_gain;
  logic [17:0] cfg_seed_a;
  logic [17:0] cfg_seed_b;
  logic [31:0] read_data;

  logic        sof_load;
  logic        tracking;
  logic        in_frame;
  logic        ev_lock_lost;
  logic        ev_dummy;
  logic        ev_unsupported;
  logic        ev_weak;
  logic [5:0]  free_slots;
  logic        ev_drop_noslot;
  logic        ev_drop_queue;
  logic        ev_drop_bist;
  logic        ev_frame_ok;

  frame_info_t last_info;

  // SOF detection
  logic             trk_next_valid;
  logic [15:0]      trk_next;
  logic             trk_lost;
  logic             sd_valid;
  logic [SYM_W-1:0] sd_i;
  logic [SYM_W-1:0] sd_q;
  logic             sd_hdr_start;

  dfr_sof_detect u_sof (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .cfg_enable     (detect_enable),
    .cfg_sof_thresh (cfg_sof_thresh),
    .trk_next_valid (trk_next_valid),
    .trk_next       (trk_next),
    .trk_lost       (trk_lost),
    .sd_valid       (sd_valid),
    .sd_i           (sd_i),
    .sd_q           (sd_q),
    .sd_hdr_start   (sd_hdr_start),
    .sof_load       (sof_load),
    .tracking       (tracking),
    .ev_lock_lost   (ev_lock_lost)
  );

  // Signalling decode
  logic       dec_valid;
  logic [4:0] dec_modcod;
  logic       dec_short;
  logic       dec_pilots;
  logic       dec_weak;

  dfr_plsc_decode u_plsc (
    .clk             (clk),
    .rst_n           (sys_rst_n),
    .scan_en         (scan_en),
    .sd_valid        (sd_valid),
    .sd_i            (sd_i),
    .sd_q            (sd_q),
    .sd_hdr_start    (sd_hdr_start),
    .cfg_plsc_thresh (cfg_plsc_thresh),
    .dec_valid       (dec_valid),
    .dec_modcod      (dec_modcod),
    .dec_short       (dec_short),
    .dec_pilots      (dec_pilots),
    .dec_weak        (dec_weak)
  );

  // Frame control
  logic             fc_valid;
  logic [SYM_W-1:0] fc_i;
  logic [SYM_W-1:0] fc_q;
  logic [1:0]       fc_tag;
  logic             fc_first;
  logic             fc_last;
  frame_info_t      fc_info;

  dfr_frame_ctrl u_frame (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .scan_en        (scan_en),
    .sd_valid       (sd_valid),
    .sd_i           (sd_i),
    .sd_q           (sd_q),
    .sd_hdr_start   (sd_hdr_start),
    .dec_valid      (dec_valid),
    .dec_modcod     (dec_modcod),
    .dec_short      (dec_short),
    .dec_pilots     (dec_pilots),
    .dec_weak       (dec_weak),
    .cfg_gain       (cfg_gain),
    .trk_next_valid (trk_next_valid),
    .trk_next       (trk_next),
    .trk_lost       (trk_lost),
    .fc_valid       (fc_valid),
    .fc_i           (fc_i),
    .fc_q           (fc_q),
    .fc_tag         (fc_tag),
    .fc_first       (fc_first),
    .fc_last        (fc_last),
    .fc_info        (fc_info),
    .in_frame       (in_frame),
    .ev_dummy       (ev_dummy),
    .ev_unsupported (ev_unsupported),
    .ev_weak        (ev_weak)
  );

  // Descrambling
  logic             ds_valid;
  logic [SYM_W-1:0] ds_i;
  logic [SYM_W-1:0] ds_q;
  logic [1:0]       ds_tag;
  logic             ds_first;
  logic             ds_last;
  frame_info_t      ds_info;

  dfr_descramble u_descramble (
    .clk        (clk),
    .rst_n      (sys_rst_n),
    .scan_en    (scan_en),
    .fc_valid   (fc_valid),
    .fc_i       (fc_i),
    .fc_q       (fc_q),
    .fc_tag     (fc_tag),
    .fc_first   (fc_first),
    .fc_last    (fc_last),
    .fc_info    (fc_info),
    .cfg_seed_a (cfg_seed_a),
    .cfg_seed_b (cfg_seed_b),
    .ds_valid   (ds_valid),
    .ds_i       (ds_i),
    .ds_q       (ds_q),
    .ds_tag     (ds_tag),
    .ds_first   (ds_first),
    .ds_last    (ds_last),
    .ds_info    (ds_info)
  );

  // SNR estimate
  logic        snr_valid;
  logic [15:0] snr_value;

  dfr_snr_est u_snr (
    .clk       (clk),
    .rst_n     (sys_rst_n),
    .scan_en   (scan_en),
    .ds_valid  (ds_valid),
    .ds_i      (ds_i),
    .ds_q      (ds_q),
    .ds_tag    (ds_tag),
    .ds_first  (ds_first),
    .ds_last   (ds_last),
    .ds_info   (ds_info),
    .snr_valid (snr_valid),
    .snr_value (snr_value)
  );

  // Packing
  logic              pk_valid;
  logic [WORD_W-1:0] pk_data;
  logic              pk_first;
  logic              pk_last;
  frame_info_t       pk_info;

  dfr_pack u_pack (
    .clk      (clk),
    .rst_n    (sys_rst_n),
    .scan_en  (scan_en),
    .ds_valid (ds_valid),
    .ds_i     (ds_i),
    .ds_q     (ds_q),
    .ds_tag   (ds_tag),
    .ds_first (ds_first),
    .ds_last  (ds_last),
    .ds_info  (ds_info),
    .pk_valid (pk_valid),
    .pk_data  (pk_data),
    .pk_first (pk_first),
    .pk_last  (pk_last),
    .pk_info  (pk_info)
  );

  // Frame buffer, drain and BIST collars
  logic        buf_dsc_valid;
  frame_info_t buf_dsc_info;

  dfr_buf_ctrl u_buf (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_first       (pk_first),
    .pk_last        (pk_last),
    .pk_info        (pk_info),
    .snr_valid      (snr_valid),
    .snr_value      (snr_value),
    .dsc_valid      (buf_dsc_valid),
    .dsc_info       (buf_dsc_info),
    .dsc_ack        (dsc_ack_q),
    .dsc_taken      (dsc_taken_q),
    .rd_start       (rd_start),
    .rd_credit      (rd_credit),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .bist_quiesce   (bist_quiesce),
    .bist_idle      (bist_idle),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pat       (bist_pat),
    .bist_inv       (bist_inv),
    .bist_cmp       (bist_cmp),
    .bist_fail      (bist_fail),
    .bist_bit       (bist_bit),
    .free_slots     (free_slots),
    .ev_drop_noslot (ev_drop_noslot),
    .ev_drop_queue  (ev_drop_queue),
    .ev_drop_bist   (ev_drop_bist),
    .ev_frame_ok    (ev_frame_ok),
    .last_info      (last_info)
  );

  // Registers
  dfr_carrier_regs u_regs (
    .clk             (clk),
    .rst_n           (sys_rst_n),
    .scan_en         (scan_en),
    .req             (req_q),
    .we              (we_q),
    .addr            (addr_q),
    .wdata           (wdata_q),
    .rdata           (read_data),
    .tracking        (tracking),
    .in_frame        (in_frame),
    .free_slots      (free_slots),
    .quiesced        (quiesce_q & bist_idle),
    .last_info       (last_info),
    .ev_frame_ok     (ev_frame_ok),
    .ev_dummy        (ev_dummy),
    .ev_unsupported  (ev_unsupported),
    .ev_weak         (ev_weak),
    .ev_drop_noslot  (ev_drop_noslot),
    .ev_drop_queue   (ev_drop_queue),
    .ev_drop_bist    (ev_drop_bist),
    .ev_lock_lost    (ev_lock_lost),
    .sof_load        (sof_load),
    .detect_enable   (detect_enable),
    .cfg_sof_thresh  (cfg_sof_thresh),
    .cfg_plsc_thresh (cfg_plsc_thresh),
    .cfg_gain        (cfg_gain),
    .cfg_seed_a      (cfg_seed_a),
    .cfg_seed_b      (cfg_seed_b)
  );

  // Output registers
  logic dsc_info_clk;

  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      dsc_valid <= 1'b0;
    end else begin
      reg_ack   <= req_q;
      reg_rdata <= (req_q & ~we_q) ? read_data : '0;
      dsc_valid <= buf_dsc_valid;
    end
  end

  dfr_clock_gate u_dsc_info_gate (
    .clk     (clk),
    .enable  (buf_dsc_valid),
    .scan_en (scan_en),
    .gclk    (dsc_info_clk)
  );

  always_ff @(posedge dsc_info_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      dsc_info <= '0;
    end else begin
      dsc_info <= buf_dsc_info;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
