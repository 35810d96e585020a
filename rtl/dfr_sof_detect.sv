// Start-of-frame detector and frame tracker.
// Each symbol is correlated differentially against the 25 products of the SOF field, and the
// magnitude of the correlation is compared with a programmable fraction of the window energy.
// In acquisition the first passing symbol is taken; after the frame controller has given the
// frame length, only the symbol where the next SOF must end is tested. The symbol stream
// leaves five cycles after it came in, with sd_hdr_start on the symbol after a detected SOF.
module dfr_sof_detect
  import dfr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [SYM_W-1:0] in_i,
  input  logic [SYM_W-1:0] in_q,

  input  logic             cfg_enable,
  input  logic [15:0]      cfg_sof_thresh,

  input  logic             trk_next_valid,
  input  logic [15:0]      trk_next,
  input  logic             trk_lost,

  output logic             sd_valid,
  output logic [SYM_W-1:0] sd_i,
  output logic [SYM_W-1:0] sd_q,
  output logic             sd_hdr_start,

  output logic             sof_load,
  output logic             tracking,
  output logic             ev_lock_lost
);

  localparam int WINDOW = 25;
  localparam int DIFF_W = 6;
  localparam int SUM_W  = 11;

  // Window taps whose SOF weight is -1, as indices into the window (0 = newest product)
  localparam int NEG_TAPS = 12;
  localparam int NEG_TAP [NEG_TAPS] = '{0, 3, 5, 6, 8, 9, 12, 16, 21, 22, 23, 24};

  typedef enum logic [1:0] {
    ACQ   = 2'd0,
    WAIT  = 2'd1,
    TRACK = 2'd2
  } state_t;

  // Both take the value already divided (upper bits only), which is a floor division.
  function automatic logic signed [5:0] quantize(input logic signed [5:0] shifted);
    if (shifted == -6'sd32) begin
      return -6'sd31;
    end
    return shifted;
  endfunction

  function automatic logic signed [5:0] clamp_diff(input logic signed [7:0] shifted);
    if (shifted > 8'sd31) begin
      return 6'sd31;
    end
    if (shifted < -8'sd31) begin
      return -6'sd31;
    end
    return shifted[5:0];
  endfunction

  function automatic logic [5:0] diff_mag(input logic signed [5:0] re, input logic signed [5:0] im);
    logic [4:0] abs_re;
    logic [4:0] abs_im;
    abs_re = re[5] ? 5'(-re) : re[4:0];
    abs_im = im[5] ? 5'(-im) : im[4:0];
    if (abs_re >= abs_im) begin
      return {1'b0, abs_re} + {2'b0, abs_im[4:1]};
    end
    return {1'b0, abs_im} + {2'b0, abs_re[4:1]};
  endfunction

  // Input quantization
  logic                     head_valid;
  logic signed [DIFF_W-1:0] head_i;
  logic signed [DIFF_W-1:0] head_q;
  logic signed [DIFF_W-1:0] prev_i;
  logic signed [DIFF_W-1:0] prev_q;
  logic                     input_clk;

  dfr_clock_gate u_cg_input (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_i <= '0;
      head_q <= '0;
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      head_i <= quantize(in_i[7:2]);
      head_q <= quantize(in_q[7:2]);
      prev_i <= head_i;
      prev_q <= head_q;
    end
  end

  // Differential product
  // The four low bits of the products are dropped by the division by 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0]       product_re;
  logic signed [11:0]       product_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [DIFF_W-1:0] diff_re;
  logic signed [DIFF_W-1:0] diff_im;

  always_comb begin
    product_re = 12'(head_i * prev_i) + 12'(head_q * prev_q);
    product_im = 12'(head_q * prev_i) - 12'(head_i * prev_q);
    diff_re = clamp_diff(product_re[11:4]);
    diff_im = clamp_diff(product_im[11:4]);
  end

  // Product window
  logic signed [DIFF_W-1:0] window_re [WINDOW+1];
  logic signed [DIFF_W-1:0] window_im [WINDOW+1];
  logic                     window_valid;
  logic                     window_clk;

  dfr_clock_gate u_cg_window (
    .clk     (clk),
    .enable  (head_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= WINDOW; k++) begin
        window_re[k] <= '0;
        window_im[k] <= '0;
      end
    end else begin
      window_re[0] <= diff_re;
      window_im[0] <= diff_im;
      for (int k = 1; k <= WINDOW; k++) begin
        window_re[k] <= window_re[k-1];
        window_im[k] <= window_im[k-1];
      end
    end
  end

  // Window sums
  // The full sums and the energy run as sums over the window: the newest product is added and
  // the one leaving the window (entry 25) subtracted. They are exact only because every
  // register involved starts from zero and moves on the same strobe.
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic        [SUM_W-1:0] energy;
  logic signed [SUM_W-1:0] neg_re;
  logic signed [SUM_W-1:0] neg_im;
  logic signed [SUM_W-1:0] neg_re_next;
  logic signed [SUM_W-1:0] neg_im_next;
  logic                    sum_valid;
  logic                    sum_clk;

  always_comb begin
    neg_re_next = '0;
    neg_im_next = '0;
    for (int k = 0; k < NEG_TAPS; k++) begin
      neg_re_next = neg_re_next + SUM_W'(window_re[NEG_TAP[k]]);
      neg_im_next = neg_im_next + SUM_W'(window_im[NEG_TAP[k]]);
    end
  end

  dfr_clock_gate u_cg_sum (
    .clk     (clk),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      energy <= '0;
      neg_re <= '0;
      neg_im <= '0;
    end else begin
      sum_re <= sum_re + SUM_W'(window_re[0]) - SUM_W'(window_re[WINDOW]);
      sum_im <= sum_im + SUM_W'(window_im[0]) - SUM_W'(window_im[WINDOW]);
      energy <= energy + SUM_W'(diff_mag(window_re[0], window_im[0]))
                       - SUM_W'(diff_mag(window_re[WINDOW], window_im[WINDOW]));
      neg_re <= neg_re_next;
      neg_im <= neg_im_next;
    end
  end

  // Correlation magnitude and threshold product
  logic signed [SUM_W:0]  corr_re;
  logic signed [SUM_W:0]  corr_im;
  logic        [SUM_W-1:0] corr_abs_re;
  logic        [SUM_W-1:0] corr_abs_im;
  logic        [SUM_W-1:0] corr_mag_next;
  logic        [SUM_W-1:0] corr_mag;
  logic        [18:0]      limit;
  logic                    energy_ok;
  logic                    test_valid;
  logic                    test_clk;

  always_comb begin
    corr_re = {sum_re[SUM_W-1], sum_re} - {neg_re, 1'b0};
    corr_im = {sum_im[SUM_W-1], sum_im} - {neg_im, 1'b0};
    corr_abs_re = corr_re[SUM_W] ? SUM_W'(-corr_re) : corr_re[SUM_W-1:0];
    corr_abs_im = corr_im[SUM_W] ? SUM_W'(-corr_im) : corr_im[SUM_W-1:0];
    if (corr_abs_re >= corr_abs_im) begin
      corr_mag_next = corr_abs_re + {1'b0, corr_abs_im[SUM_W-1:1]};
    end else begin
      corr_mag_next = corr_abs_im + {1'b0, corr_abs_re[SUM_W-1:1]};
    end
  end

  dfr_clock_gate u_cg_test (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_mag  <= '0;
      limit     <= '0;
      energy_ok <= 1'b0;
    end else begin
      corr_mag  <= corr_mag_next;
      limit     <= cfg_sof_thresh[7:0] * energy;
      energy_ok <= energy > {1'b0, cfg_sof_thresh[15:8], 2'b00};
    end
  end

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      window_valid <= 1'b0;
      sum_valid    <= 1'b0;
      test_valid   <= 1'b0;
    end else begin
      head_valid   <= in_valid;
      window_valid <= head_valid;
      sum_valid    <= window_valid;
      test_valid   <= sum_valid;
    end
  end

  // Acquisition and tracking
  state_t      state;
  state_t      state_next;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] target;
  logic        pass;
  logic        expected;
  logic        detect;
  logic        miss;
  logic        count_clk;
  logic        target_clk;

  always_comb begin
    pass       = energy_ok && ({corr_mag, 8'b0} >= limit);
    count_next = count + 16'd1;
    expected   = (state == TRACK) && (count_next == target);
    detect     = cfg_enable && test_valid && pass && ((state == ACQ) || expected);
    miss       = cfg_enable && test_valid && expected && !pass;

    state_next = state;
    if (!cfg_enable || miss || trk_lost) begin
      state_next = ACQ;
    end else if (state == WAIT && trk_next_valid) begin
      state_next = TRACK;
    end
    if (detect) begin
      state_next = WAIT;
    end
  end

  dfr_clock_gate u_cg_count (
    .clk     (clk),
    .enable  (test_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (detect) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  dfr_clock_gate u_cg_target (
    .clk     (clk),
    .enable  (state == WAIT && trk_next_valid),
    .scan_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= trk_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ACQ;
      sof_load     <= 1'b0;
      ev_lock_lost <= 1'b0;
    end else begin
      state        <= state_next;
      sof_load     <= detect;
      ev_lock_lost <= miss;
    end
  end

  assign tracking = state != ACQ;

  // Symbol delay
  localparam int DELAY = 4;

  logic [DELAY-1:0] delay_valid;  // packed, so that bit k is stage k under every reader
  logic [SYM_W-1:0] delay_i [DELAY];
  logic [SYM_W-1:0] delay_q [DELAY];
  logic             armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        delay_valid[k] <= 1'b0;
        delay_i[k]     <= '0;
        delay_q[k]     <= '0;
      end
      armed        <= 1'b0;
      sd_valid     <= 1'b0;
      sd_i         <= '0;
      sd_q         <= '0;
      sd_hdr_start <= 1'b0;
    end else begin
      delay_valid[0] <= in_valid;
      delay_i[0]     <= in_i;
      delay_q[0]     <= in_q;
      for (int k = 1; k < DELAY; k++) begin
        delay_valid[k] <= delay_valid[k-1];
        delay_i[k]     <= delay_i[k-1];
        delay_q[k]     <= delay_q[k-1];
      end
      armed        <= detect || (armed && !delay_valid[DELAY-1]);
      sd_valid     <= delay_valid[DELAY-1];
      sd_i         <= delay_i[DELAY-1];
      sd_q         <= delay_q[DELAY-1];
      sd_hdr_start <= delay_valid[DELAY-1] && armed;
    end
  end

endmodule
