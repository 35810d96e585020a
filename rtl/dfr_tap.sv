// IEEE 1149.1 test access port with scan configuration and BIST start
//
// A 4-bit instruction register selects IDCODE, BYPASS, SCAN_CFG (whose update bit is scan_mode),
// MBIST_RUN and MBIST_STATUS. Every Update-IR that loads MBIST_RUN makes one start request, sent
// to the core as a four-phase handshake. The BIST status is captured through synchronizers, and
// its result fields, which a core reset leaves alone, only while the shown done flag is set.
module dfr_tap
  import dfr_pkg::*;
#(
  parameter logic [31:0] ID_CODE = 32'h1DF40001
)(
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  // Scan configuration
  output logic                   scan_mode,

  // BIST start handshake, TAP end
  output logic                   tap_up,
  output logic                   run_req,
  input  logic                   run_ack,
  input  logic                   run_ready,

  // BIST status from the core
  input  logic                   bist_started,
  input  logic                   bist_done,
  input  logic                   result_pass,
  input  logic [3:0]             result_macro,
  input  logic [BANK_ADDR_W-1:0] result_addr,
  input  logic [5:0]             result_bit
);

  // Instructions
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG     = 4'h2;
  localparam logic [3:0] IR_MBIST_RUN    = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST status through synchronizers
  logic started_t;
  logic done_t;

  dfr_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_started, bist_done}),
    .q     ({started_t, done_t})
  );

  // A core reset clears started and done together, and their synchronizers can pass the two
  // falls one tck apart. done therefore stays shown for one tck after it falls while started is
  // still 1, so that a reset after a finished run never shows a run going. A new run shows the
  // finished one for that tck instead.
  logic done_q;
  logic done_shown;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_t;
    end
  end

  assign done_shown = done_t | (done_q & started_t);

  logic [23:0] status;
  logic [20:0] result_fields;

  assign result_fields = done_shown ? {result_bit, result_addr, result_macro} : 21'd0;
  assign status        = {result_fields, started_t & ~done_shown, done_shown & result_pass, done_shown};

  // Data registers share one shift register, shortened to the selected length
  logic [31:0] dr;
  logic        dr_clk;
  logic        dr_enable;

  assign dr_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  // The TAP is on no chain, and it must keep shifting only in Capture-DR and Shift-DR while
  // scan_en is high, or SCAN_CFG would update from the wrong bit. Its gate has no test enable.
  dfr_clock_gate u_dr_gate (
    .clk     (tck),
    .enable  (dr_enable),
    .scan_en (1'b0),
    .gclk    (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= ID_CODE;
        IR_SCAN_CFG:     dr <= {31'd0, scan_mode};
        IR_MBIST_STATUS: dr <= {8'd0, status};
        default:         dr <= 32'd0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE:       dr <= {tap_tdi, dr[31:1]};
        IR_MBIST_STATUS: dr <= {8'd0, tap_tdi, dr[23:1]};
        default:         dr <= {31'd0, tap_tdi};
      endcase
    end
  end

  // Scan configuration, cleared in Test-Logic-Reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_SCAN_CFG) begin
      scan_mode <= dr[0];
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // BIST start handshake
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_up <= 1'b0;
    end else begin
      tap_up <= 1'b1;
    end
  end

  // The core_ready flag resets to 1 like the bridge's. A request made while it is 0 is dropped,
  // and so is one left open when the core resets.
  logic ack_t;
  logic core_ready_t;
  logic run_event;
  logic pending;
  logic launch;

  dfr_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (run_ack),
    .q     (ack_t)
  );

  dfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (run_ready),
    .q     (core_ready_t)
  );

  assign run_event = (state == UPDATE_IR) & (ir_shift == IR_MBIST_RUN);
  assign launch    = pending & ~run_req & ~ack_t;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pending <= 1'b0;
    end else if (!core_ready_t) begin
      pending <= 1'b0;
    end else if (run_event) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_req <= 1'b0;
    end else if (!core_ready_t) begin
      run_req <= 1'b0;
    end else if (launch) begin
      run_req <= 1'b1;
    end else if (ack_t) begin
      run_req <= 1'b0;
    end
  end

endmodule
