// PLS code decoder.
// The 64 PLSC symbols after a detected SOF are derotated, reduced to five-bit soft values and
// descrambled, then run through a 64-point Hadamard transform built as six delay-feedback
// stages. The transform leaves the last stage one value per cycle in index order, and the
// largest magnitude gives MODCOD, frame size and pilot flag. The result is flagged weak when
// the peak is below PLSC_THRESH/256 of the summed soft magnitudes.
module dfr_plsc_decode
  import dfr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sd_valid,
  input  logic [SYM_W-1:0] sd_i,
  input  logic [SYM_W-1:0] sd_q,
  input  logic             sd_hdr_start,

  input  logic [7:0]       cfg_plsc_thresh,

  output logic             dec_valid,
  output logic [4:0]       dec_modcod,
  output logic             dec_short,
  output logic             dec_pilots,
  output logic             dec_weak
);

  localparam logic [63:0] SCRAMBLE = 64'h719D83C953422DFA;
  localparam int          STAGES   = 6;
  localparam int          SOFT_W   = 5;
  localparam int          PEAK_W   = SOFT_W + STAGES;

  // Symbol collection
  logic       busy;
  logic       collect;
  logic [5:0] index;
  logic       take_first;
  logic       take;
  logic [5:0] position;
  logic       decode_done;

  always_comb begin
    take_first = sd_valid && sd_hdr_start && !busy;
    take       = take_first || (sd_valid && collect);
    position   = take_first ? 6'd0 : index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      collect <= 1'b0;
      index   <= '0;
    end else begin
      if (take_first) begin
        busy <= 1'b1;
      end else if (decode_done) begin
        busy <= 1'b0;
      end
      if (take) begin
        collect <= position != 6'd63;
        index   <= position + 6'd1;
      end
    end
  end

  // Soft value
  // The three low bits of the derotated value are dropped by the division by 8
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [8:0]        derotated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [5:0]        scaled;
  logic signed [SOFT_W-1:0] limited;
  logic signed [SOFT_W-1:0] soft_next;

  always_comb begin
    if (position[0]) begin
      derotated = $signed({sd_q[7], sd_q}) - $signed({sd_i[7], sd_i});
    end else begin
      derotated = $signed({sd_i[7], sd_i}) + $signed({sd_q[7], sd_q});
    end
    scaled = derotated[8:3];
    if (scaled > 6'sd15) begin
      limited = 5'sd15;
    end else if (scaled < -6'sd15) begin
      limited = -5'sd15;
    end else begin
      limited = scaled[4:0];
    end
    soft_next = SCRAMBLE[63 - position] ? -limited : limited;
  end

  logic signed [SOFT_W-1:0] soft_value;
  logic                     soft_valid;
  logic [SOFT_W-2:0]        soft_abs;
  logic [9:0]               soft_sum;
  logic                     soft_clk;

  dfr_clock_gate u_cg_soft (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (soft_clk)
  );

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_value <= '0;
    end else begin
      soft_value <= soft_next;
    end
  end

  assign soft_abs = soft_value[SOFT_W-1] ? (SOFT_W-1)'(-soft_value) : soft_value[SOFT_W-2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_sum   <= '0;
    end else begin
      soft_valid <= take;
      if (take_first) begin
        soft_sum <= '0;
      end else if (soft_valid) begin
        soft_sum <= soft_sum + 10'(soft_abs);
      end
    end
  end

  // Push sequencing: one push per PLSC symbol, then 63 flush pushes of zero
  logic [6:0] push_count;
  logic       flush;
  logic       first_push;

  assign flush      = push_count[6] && (push_count != 7'd127);
  assign first_push = soft_valid || flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= 7'd127;
    end else if (take_first) begin
      push_count <= '0;
    end else if (first_push) begin
      push_count <= push_count + 7'd1;
    end
  end

  // Weak threshold
  // G * sum is formed by shift and add during the first eight flush pushes (G MSB first),
  // while the transform is still emptying.
  logic [17:0] weak_limit;
  logic        weak_step;

  assign weak_step = flush && (push_count[5:3] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_limit <= '0;
    end else if (weak_step) begin
      weak_limit <= ((push_count[2:0] == 3'd0) ? 18'd0 : {weak_limit[16:0], 1'b0})
                  + (cfg_plsc_thresh[3'd7 - push_count[2:0]] ? 18'(soft_sum) : 18'd0);
    end
  end

  // Hadamard transform
  // Stage s pairs index bit 5-s with a delay line of 32 >> s entries. The first half of each
  // block of 2*delay pushes passes the stored differences on and stores the input; the
  // second half sends the sum and stores the difference.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DELAY = 32 >> s;
    localparam int IN_W  = SOFT_W + s;
    localparam int LINE_W = IN_W + 1;

    logic                    push_in;
    logic                    push_out;
    logic signed [IN_W-1:0]  data_in;
    logic signed [LINE_W-1:0] line [DELAY];
    logic signed [LINE_W-1:0] data_out;
    logic [5-s:0]            phase;
    logic                    stage_clk;

    if (s == 0) begin : g_first
      assign push_in = first_push;
      assign data_in = flush ? '0 : soft_value;
    end else begin : g_next
      assign push_in = g_stage[s-1].push_out;
      assign data_in = g_stage[s-1].data_out;
    end

    dfr_clock_gate u_cg_stage (
      .clk     (clk),
      .enable  (push_in),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < DELAY; k++) begin
          line[k] <= '0;
        end
        data_out <= '0;
      end else begin
        for (int k = 1; k < DELAY; k++) begin
          line[k] <= line[k-1];
        end
        if (phase[5-s]) begin
          data_out <= line[DELAY-1] + LINE_W'(data_in);
          line[0]  <= line[DELAY-1] - LINE_W'(data_in);
        end else begin
          data_out <= line[DELAY-1];
          line[0]  <= LINE_W'(data_in);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase    <= '0;
        push_out <= 1'b0;
      end else begin
        if (take_first) begin
          phase <= '0;
        end else if (push_in) begin
          phase <= phase + 1'b1;
        end
        push_out <= push_in;
      end
    end
  end

  // Peak search
  // Output n of the last stage is T(n - 63). The first candidate is taken as it is and a later
  // one only when strictly larger, so the lowest index wins a tie.
  logic [6:0]              out_count;
  logic signed [PEAK_W-1:0] peak_value;
  logic [PEAK_W-2:0]       peak_mag;
  logic                    candidate;
  logic [5:0]              candidate_index;
  logic [PEAK_W-2:0]       best_mag;
  logic [5:0]              best_index;
  logic                    best_negative;
  logic                    best_clk;
  logic                    best_update;

  always_comb begin
    peak_value      = g_stage[STAGES-1].data_out;
    peak_mag        = peak_value[PEAK_W-1] ? (PEAK_W-1)'(-peak_value) : peak_value[PEAK_W-2:0];
    candidate       = g_stage[STAGES-1].push_out && (out_count >= 7'd63);
    candidate_index = out_count[5:0] + 6'd1;
    best_update     = candidate && ((candidate_index == 6'd0) || (peak_mag > best_mag));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count   <= '0;
      decode_done <= 1'b0;
    end else begin
      if (take_first) begin
        out_count <= '0;
      end else if (g_stage[STAGES-1].push_out) begin
        out_count <= out_count + 7'd1;
      end
      decode_done <= candidate && (candidate_index == 6'd63);
    end
  end

  dfr_clock_gate u_cg_best (
    .clk     (clk),
    .enable  (best_update),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_mag      <= '0;
      best_index    <= '0;
      best_negative <= 1'b0;
    end else begin
      best_mag      <= peak_mag;
      best_index    <= candidate_index;
      best_negative <= peak_value[PEAK_W-1];
    end
  end

  // Result
  logic result_clk;

  dfr_clock_gate u_cg_result (
    .clk     (clk),
    .enable  (decode_done),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_modcod <= '0;
      dec_short  <= 1'b0;
      dec_pilots <= 1'b0;
      dec_weak   <= 1'b0;
    end else begin
      dec_modcod <= {best_index[1], best_index[2], best_index[3], best_index[4], best_index[5]};
      dec_short  <= best_negative;
      dec_pilots <= best_index[0];
      dec_weak   <= {best_mag, 8'b0} < weak_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decode_done;
    end
  end

endmodule
