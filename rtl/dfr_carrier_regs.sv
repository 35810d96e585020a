// Carrier register file with its shadow configuration and event counters.
// Requests arrive already registered at the partition boundary and are decoded
// here in one cycle; the read data returns to the partition's output register.
// The working configuration copy reloads from the written registers at every
// detected SOF and whenever the carrier is idle, disabled or searching.
module dfr_carrier_regs
  import dfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registered request
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [REG_DATA_W-1:0] wdata,
  output logic [31:0] rdata,

  // Status
  input  logic        tracking,
  input  logic        in_frame,
  input  logic [5:0]  free_slots,
  input  logic        quiesced,
  input  frame_info_t last_info,

  // Events
  input  logic        ev_frame_ok,
  input  logic        ev_dummy,
  input  logic        ev_unsupported,
  input  logic        ev_weak,
  input  logic        ev_drop_noslot,
  input  logic        ev_drop_queue,
  input  logic        ev_drop_bist,
  input  logic        ev_lock_lost,

  // Working configuration
  input  logic        sof_load,
  output logic        detect_enable,
  output logic [15:0] cfg_sof_thresh,
  output logic [7:0]  cfg_plsc_thresh,
  output logic [7:0]  cfg_gain,
  output logic [17:0] cfg_seed_a,
  output logic [17:0] cfg_seed_b
);

  // Word indices
  localparam logic [5:0] ADDR_CTRL         = 6'h00;
  localparam logic [5:0] ADDR_SOF_THRESH   = 6'h01;
  localparam logic [5:0] ADDR_PLSC_THRESH  = 6'h02;
  localparam logic [5:0] ADDR_GAIN         = 6'h03;
  localparam logic [5:0] ADDR_GOLD_SEED_A  = 6'h04;
  localparam logic [5:0] ADDR_GOLD_SEED_B  = 6'h05;
  localparam logic [5:0] ADDR_STATUS       = 6'h08;
  localparam logic [5:0] ADDR_LAST_FRAME   = 6'h09;
  localparam logic [5:0] ADDR_COUNTER_BASE = 6'h0A;
  localparam logic [5:0] ADDR_LAST_SIZE    = 6'h12;

  localparam int COUNTERS = 8;

  // Reset values; the seeds are those of scrambling code 0
  localparam logic [15:0] RESET_SOF_THRESH  = 16'h10A0;
  localparam logic [7:0]  RESET_PLSC_THRESH = 8'h90;
  localparam logic [7:0]  RESET_GAIN        = 8'h40;
  localparam logic [17:0] RESET_SEED_A      = 18'h00001;
  localparam logic [17:0] RESET_SEED_B      = 18'h01008;

  logic write;

  assign write = req & we;

  // Written registers
  logic        reg_enable;
  logic [15:0] reg_sof_thresh;
  logic [7:0]  reg_plsc_thresh;
  logic [7:0]  reg_gain;
  logic [17:0] reg_seed_a;
  logic [17:0] reg_seed_b;
  logic        sof_thresh_clk;
  logic        plsc_thresh_clk;
  logic        gain_clk;
  logic        seed_a_clk;
  logic        seed_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_enable <= 1'b0;
    end else if (write && addr == ADDR_CTRL) begin
      reg_enable <= wdata[0];
    end
  end

  dfr_clock_gate u_sof_thresh_gate (
    .clk     (clk),
    .enable  (write && addr == ADDR_SOF_THRESH),
    .scan_en (scan_en),
    .gclk    (sof_thresh_clk)
  );

  always_ff @(posedge sof_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_sof_thresh <= RESET_SOF_THRESH;
    end else begin
      reg_sof_thresh <= wdata[15:0];
    end
  end

  dfr_clock_gate u_plsc_thresh_gate (
    .clk     (clk),
    .enable  (write && addr == ADDR_PLSC_THRESH),
    .scan_en (scan_en),
    .gclk    (plsc_thresh_clk)
  );

  always_ff @(posedge plsc_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_plsc_thresh <= RESET_PLSC_THRESH;
    end else begin
      reg_plsc_thresh <= wdata[7:0];
    end
  end

  dfr_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (write && addr == ADDR_GAIN),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_gain <= RESET_GAIN;
    end else begin
      reg_gain <= wdata[7:0];
    end
  end

  dfr_clock_gate u_seed_a_gate (
    .clk     (clk),
    .enable  (write && addr == ADDR_GOLD_SEED_A),
    .scan_en (scan_en),
    .gclk    (seed_a_clk)
  );

  always_ff @(posedge seed_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_seed_a <= RESET_SEED_A;
    end else begin
      reg_seed_a <= wdata[17:0];
    end
  end

  dfr_clock_gate u_seed_b_gate (
    .clk     (clk),
    .enable  (write && addr == ADDR_GOLD_SEED_B),
    .scan_en (scan_en),
    .gclk    (seed_b_clk)
  );

  always_ff @(posedge seed_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_seed_b <= RESET_SEED_B;
    end else begin
      reg_seed_b <= wdata[17:0];
    end
  end

  logic cfg_enable;

  // SOF detection enable
  // A cleared enable stops the detector at once, so no frame starts after the one in progress.
  // The working copy alone would still take the next frame, whose SOF loads the cleared value.
  assign detect_enable = cfg_enable & reg_enable;

  // Working copy
  logic load;
  logic working_clk;

  assign load = sof_load | ~cfg_enable | (~tracking & ~in_frame);

  dfr_clock_gate u_working_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_sof_thresh  <= RESET_SOF_THRESH;
      cfg_plsc_thresh <= RESET_PLSC_THRESH;
      cfg_gain        <= RESET_GAIN;
      cfg_seed_a      <= RESET_SEED_A;
      cfg_seed_b      <= RESET_SEED_B;
    end else begin
      cfg_enable      <= reg_enable;
      cfg_sof_thresh  <= reg_sof_thresh;
      cfg_plsc_thresh <= reg_plsc_thresh;
      cfg_gain        <= reg_gain;
      cfg_seed_a      <= reg_seed_a;
      cfg_seed_b      <= reg_seed_b;
    end
  end

  // Event counters, cleared by a write
  // An event in the cycle of the clearing write is kept, so the counter then reads 1.
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][15:0] counters;

  assign events = {ev_lock_lost, ev_drop_bist, ev_drop_queue, ev_drop_noslot,
                   ev_weak, ev_unsupported, ev_dummy, ev_frame_ok};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [15:0] value;

    assign clear = write && addr == ADDR_COUNTER_BASE + 6'(k);

    dfr_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (clear | events[k]),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= 16'(events[k]);
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counters[k] = value;
  end

  // Read mux
  always_comb begin
    rdata = '0;
    case (addr)
      ADDR_CTRL:        rdata = {31'b0, reg_enable};
      ADDR_SOF_THRESH:  rdata = {16'b0, reg_sof_thresh};
      ADDR_PLSC_THRESH: rdata = {24'b0, reg_plsc_thresh};
      ADDR_GAIN:        rdata = {24'b0, reg_gain};
      ADDR_GOLD_SEED_A: rdata = {14'b0, reg_seed_a};
      ADDR_GOLD_SEED_B: rdata = {14'b0, reg_seed_b};
      ADDR_STATUS:      rdata = {23'b0, quiesced, free_slots, in_frame, tracking};
      ADDR_LAST_FRAME:  rdata = {last_info.snr, last_info.seq, 1'b0, last_info.pilots, last_info.short_frame, last_info.modcod};
      ADDR_LAST_SIZE:   rdata = {8'b0, last_info.gain, 3'b0, last_info.words};
      default: begin
        if (addr >= ADDR_COUNTER_BASE && addr < ADDR_COUNTER_BASE + 6'(COUNTERS)) begin
          rdata = {16'b0, counters[3'(addr - ADDR_COUNTER_BASE)]};
        end
      end
    endcase
  end

endmodule
