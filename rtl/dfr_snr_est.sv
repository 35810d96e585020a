// Per-frame SNR estimate from pilot or data moments.
// A three-stage pipeline sums, over the frame's pilots (frames with pilots) or
// its data symbols (frames without), the count, the energy e = I^2 + Q^2, the
// projection I + Q and the truncated fourth power e^2 / 2^14. After the last
// symbol a sequencer with one 22-bit adder runs restoring divisions, a
// shift-and-add square and a restoring square root to form linear S/N in
// unsigned 8.8, pilot-aided or M2M4.
module dfr_snr_est
  import dfr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ds_valid,
  input  logic [SYM_W-1:0]  ds_i,
  input  logic [SYM_W-1:0]  ds_q,
  input  logic [1:0]        ds_tag,
  input  logic              ds_first,
  input  logic              ds_last,
  // Only the pilot flag of the frame info is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_info_t       ds_info,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              snr_valid,
  output logic [15:0]       snr_value
);

  localparam int COUNT_W  = 15;
  localparam int ENERGY_W = 30;
  localparam int SUM_W    = 19;
  localparam int FOURTH_W = 31;

  typedef enum logic [3:0] {
    IDLE,
    DIV1,
    SETUP2,
    STEP2,
    SETUP3,
    STEP3,
    XFORM,
    SQRT,
    NOISE,
    CHECK,
    DIVF,
    DONE
  } state_t;

  // Symbol selection and per-symbol values
  logic        use_symbol;
  logic        use1;
  logic        first1;
  logic        last1;
  logic [15:0] energy1;
  logic [8:0]  sum1;
  logic        sym1_clk;

  assign use_symbol = ds_valid & ds_tag[1] & (ds_tag[0] == ds_info.pilots);

  dfr_clock_gate u_sym1_gate (
    .clk     (clk),
    .enable  (use_symbol),
    .scan_en (scan_en),
    .gclk    (sym1_clk)
  );

  always_ff @(posedge sym1_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy1 <= '0;
      sum1    <= '0;
    end else begin
      energy1 <= 16'($signed(ds_i) * $signed(ds_i) + $signed(ds_q) * $signed(ds_q));
      sum1    <= 9'($signed(ds_i) + $signed(ds_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use1   <= 1'b0;
      first1 <= 1'b0;
      last1  <= 1'b0;
    end else begin
      use1   <= use_symbol;
      first1 <= ds_first;
      last1  <= ds_last;
    end
  end

  // Count, energy and projection sums; fourth power
  logic                 use2;
  logic                 first2;
  logic                 last2;
  logic [16:0]          fourth2;
  logic [COUNT_W-1:0]   count_sum;
  logic [ENERGY_W-1:0]  energy_sum;
  logic [SUM_W-1:0]     proj_sum;
  // The square keeps bits 30:14 only: f is e^2 / 2^14 truncated
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]          energy_square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 acc1_clk;
  logic                 sym2_clk;

  assign energy_square = energy1 * energy1;

  dfr_clock_gate u_acc1_gate (
    .clk     (clk),
    .enable  (use1 | first1),
    .scan_en (scan_en),
    .gclk    (acc1_clk)
  );

  always_ff @(posedge acc1_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sum  <= '0;
      energy_sum <= '0;
      proj_sum   <= '0;
    end else begin
      count_sum  <= (first1 ? '0 : count_sum) + COUNT_W'(use1);
      energy_sum <= (first1 ? '0 : energy_sum) + (use1 ? ENERGY_W'(energy1) : '0);
      proj_sum   <= (first1 ? '0 : proj_sum) + (use1 ? SUM_W'($signed(sum1)) : '0);
    end
  end

  dfr_clock_gate u_sym2_gate (
    .clk     (clk),
    .enable  (use1),
    .scan_en (scan_en),
    .gclk    (sym2_clk)
  );

  always_ff @(posedge sym2_clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth2 <= '0;
    end else begin
      fourth2 <= energy_square[30:14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use2   <= 1'b0;
      first2 <= 1'b0;
      last2  <= 1'b0;
    end else begin
      use2   <= use1;
      first2 <= first1;
      last2  <= last1;
    end
  end

  // Fourth-power sum
  logic                 last3;
  logic [FOURTH_W-1:0]  fourth_sum;
  logic                 acc2_clk;

  dfr_clock_gate u_acc2_gate (
    .clk     (clk),
    .enable  (use2 | first2),
    .scan_en (scan_en),
    .gclk    (acc2_clk)
  );

  always_ff @(posedge acc2_clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_sum <= '0;
    end else begin
      fourth_sum <= (first2 ? '0 : fourth_sum) + (use2 ? FOURTH_W'(fourth2) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last3 <= 1'b0;
    end else begin
      last3 <= last2;
    end
  end

  // Sequencer
  state_t       state;
  state_t       state_next;
  logic         pilot_mode;
  logic [4:0]   steps;
  logic [19:0]  rem;
  logic [31:0]  shift;
  logic [19:0]  oper;
  logic [19:0]  hold;
  logic         noise_neg;
  logic         force_zero;
  logic         force_max;
  logic         seq_clk;
  logic         last_step;

  logic [17:0]  proj_abs;
  logic [21:0]  add_a;
  logic [21:0]  add_b;
  logic         add_sub;
  // Results are 20 bits wide, bit 21 is the sign and bit 20 is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]  add_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         add_neg;

  logic [20:0]  div_top;
  logic [18:0]  sqrt_top;
  logic [30:0]  product;

  assign proj_abs  = proj_sum[SUM_W-1] ? 18'(-proj_sum) : proj_sum[17:0];
  assign last_step = (steps == '0);
  assign div_top   = {rem, shift[31]};
  assign sqrt_top  = {rem[16:0], shift[31:30]};
  assign product   = {rem[14:0], shift[15:0]};

  // Shared adder
  always_comb begin
    add_a   = '0;
    add_b   = '0;
    add_sub = 1'b1;
    case (state)
      DIV1,
      DIVF: begin
        add_a = 22'(div_top);
        add_b = 22'(oper);
      end
      STEP2,
      STEP3: begin
        if (pilot_mode == (state == STEP2)) begin
          add_sub = 1'b0;
          add_a   = 22'(rem[15:0]);
          add_b   = shift[0] ? 22'(oper[15:0]) : '0;
        end else begin
          add_a = 22'(div_top);
          add_b = 22'(oper);
        end
      end
      XFORM: begin
        add_a = 22'(product[30:13]);
        add_b = 22'(hold[16:0]);
      end
      SQRT: begin
        add_a = 22'(sqrt_top);
        add_b = 22'({hold[15:0], 2'b01});
      end
      NOISE: begin
        add_a = pilot_mode ? 22'(shift[19:0]) : 22'(oper);
        add_b = 22'(hold);
      end
      CHECK: begin
        add_a = 22'(hold[19:8]);
        add_b = 22'(oper);
      end
      default: begin
        add_a = '0;
        add_b = '0;
      end
    endcase
  end

  assign add_out = add_a + (add_sub ? ~add_b : add_b) + 22'(add_sub);
  assign add_neg = add_out[21];

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (last3) begin
          state_next = (count_sum == '0) ? DONE : DIV1;
        end
      end
      DIV1: begin
        if (last_step) begin
          state_next = SETUP2;
        end
      end
      SETUP2: state_next = STEP2;
      STEP2: begin
        if (last_step) begin
          state_next = SETUP3;
        end
      end
      SETUP3: state_next = STEP3;
      STEP3: begin
        if (last_step) begin
          state_next = pilot_mode ? NOISE : XFORM;
        end
      end
      XFORM: state_next = SQRT;
      SQRT: begin
        if (last_step) begin
          state_next = NOISE;
        end
      end
      NOISE: state_next = CHECK;
      CHECK: state_next = DIVF;
      DIVF: begin
        if (last_step) begin
          state_next = DONE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Datapath registers, clocked only while a sequence runs
  dfr_clock_gate u_seq_gate (
    .clk     (clk),
    .enable  (state != IDLE || last3),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_mode <= 1'b0;
      steps      <= '0;
      rem        <= '0;
      shift      <= '0;
      oper       <= '0;
      hold       <= '0;
      noise_neg  <= 1'b0;
      force_zero <= 1'b0;
      force_max  <= 1'b0;
    end else begin
      steps <= steps - 5'd1;
      case (state)
        // First division: a = 128|U| / C or m2 = A / C
        IDLE: begin
          pilot_mode <= ds_info.pilots;
          force_zero <= (count_sum == '0);
          oper       <= 20'(count_sum);
          steps      <= 5'd15;
          if (ds_info.pilots) begin
            rem   <= 20'(proj_abs[17:9]);
            shift <= {proj_abs[8:0], 23'b0};
          end else begin
            rem   <= 20'(energy_sum[29:16]);
            shift <= {energy_sum[15:0], 16'b0};
          end
        end

        DIV1,
        DIVF: begin
          rem   <= add_neg ? div_top[19:0] : add_out[19:0];
          shift <= {shift[30:0], ~add_neg};
        end

        // Square of a, or m4 = F / C
        SETUP2: begin
          if (pilot_mode) begin
            oper  <= 20'(shift[15:0]);
            rem   <= '0;
            steps <= 5'd15;
          end else begin
            hold  <= 20'(shift[15:0]);
            rem   <= 20'(fourth_sum[30:17]);
            shift <= {fourth_sum[16:0], 15'b0};
            steps <= 5'd16;
          end
        end

        STEP2,
        STEP3: begin
          if (pilot_mode == (state == STEP2)) begin
            rem   <= 20'(add_out[16:1]);
            shift <= {shift[31:16], add_out[0], shift[15:1]};
          end else begin
            rem   <= add_neg ? div_top[19:0] : add_out[19:0];
            shift <= {shift[30:0], ~add_neg};
          end
        end

        // P4 = 16A / C with S4 kept, or the square of m2 with m4 kept
        SETUP3: begin
          if (pilot_mode) begin
            hold  <= product[30:11];
            oper  <= 20'(count_sum);
            rem   <= 20'(energy_sum[29:16]);
            shift <= {energy_sum[15:0], 16'b0};
            steps <= 5'd19;
          end else begin
            hold  <= 20'(shift[16:0]);
            oper  <= hold;
            rem   <= '0;
            shift <= {16'b0, hold[15:0]};
            steps <= 5'd15;
          end
        end

        // X = 2 m2^2 - 2^14 m4, zero when not positive
        XFORM: begin
          hold  <= '0;
          rem   <= '0;
          shift <= add_neg ? '0 : {add_out[17:0], product[12:0], 1'b0};
          steps <= 5'd15;
        end

        SQRT: begin
          rem   <= add_neg ? 20'(sqrt_top) : add_out[19:0];
          hold  <= {hold[18:0], ~add_neg};
          shift <= {shift[29:0], 2'b00};
        end

        NOISE: begin
          oper      <= add_out[19:0];
          noise_neg <= add_neg;
        end

        // Saturation tests, then 256 S / N
        CHECK: begin
          force_zero <= (hold == '0);
          force_max  <= noise_neg || (oper == '0) || !add_neg;
          rem        <= 20'(hold[19:8]);
          shift      <= {hold[7:0], 24'b0};
          steps      <= 5'd15;
        end

        default: begin
        end
      endcase
    end
  end

  // Result
  logic result_clk;

  dfr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (state == DONE),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_value <= '0;
    end else if (force_zero) begin
      snr_value <= '0;
    end else if (force_max) begin
      snr_value <= '1;
    end else begin
      snr_value <= shift[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_valid <= 1'b0;
    end else begin
      snr_valid <= (state == DONE);
    end
  end

endmodule
