// Memory BIST controller for the sixteen frame-buffer banks
//
// A start request from the TAP quiesces the core, raises bist_en with the enables held off for a
// cycle on each side, and broadcasts March C- with a solid and a checkerboard background, then an
// address-in-data write and read pass, one operation per cycle to every bank at once. Compare
// results come back from the partitions a fixed number of cycles after each command. The first
// failure (earliest read, then lowest macro) is kept and published when the run ends.
module dfr_mbist
  import dfr_pkg::*;
#(
  parameter int ADDR_COUNT   = 2048,
  parameter int FAIL_LATENCY = 5
)(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Start handshake, core end
  input  logic                                run_req,
  input  logic                                tap_up,
  output logic                                run_ack,
  output logic                                run_ready,

  // Quiesce
  output logic                                stop,
  output logic                                quiesce,
  input  logic [CARRIERS-1:0]                 carrier_idle,
  input  logic                                dispatch_idle,
  input  logic                                fifos_empty,

  // Broadcast command
  output logic                                bist_en,
  output logic                                bist_men,
  output logic                                bist_wen,
  output logic                                bist_ren,
  output logic [BANK_ADDR_W-1:0]              bist_addr,
  output logic [1:0]                          bist_pat,
  output logic                                bist_inv,
  output logic                                bist_cmp,

  // Results from the partitions
  input  logic [CARRIERS-1:0][BANKS-1:0]      bist_fail,
  input  logic [CARRIERS-1:0][BANKS*6-1:0]    bist_bit,

  // Status
  output logic                                started,
  output logic                                done,
  output logic                                result_pass,
  output logic [3:0]                          result_macro,
  output logic [BANK_ADDR_W-1:0]              result_addr,
  output logic [5:0]                          result_bit,
  output logic [23:0]                         status
);

  localparam int MACROS = CARRIERS * BANKS;
  localparam logic [BANK_ADDR_W-1:0] ADDR_LAST = BANK_ADDR_W'(ADDR_COUNT - 1);
  localparam int QUIESCE_CYCLES = 16;
  localparam int QUIESCE_DELAY  = 4;

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENABLE,
    TEST,
    DRAIN,
    DISABLE
  } state_t;

  state_t state;
  logic   running;

  // Start handshake
  logic req_c;
  logic tap_up_c;
  logic accept;
  logic start;

  // Resets to 1, so that run_ready waits for a real low sample of the request after a core reset
  dfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_req),
    .q     (req_c)
  );

  dfr_sync u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_up),
    .q     (tap_up_c)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ready <= 1'b0;
    end else if (!req_c) begin
      run_ready <= 1'b1;
    end
  end

  assign accept = req_c & run_ready & tap_up_c & ~run_ack;
  assign start  = accept & (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ack <= 1'b0;
    end else if (!tap_up_c || !req_c) begin
      run_ack <= 1'b0;
    end else if (accept) begin
      run_ack <= 1'b1;
    end
  end

  // Quiesce condition, registered at the inputs and once more after the AND
  logic [CARRIERS-1:0] carrier_idle_q;
  logic                dispatch_idle_q;
  logic                fifos_empty_q;
  logic                core_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_idle_q  <= '0;
      dispatch_idle_q <= 1'b0;
      fifos_empty_q   <= 1'b0;
      core_idle       <= 1'b0;
    end else begin
      carrier_idle_q  <= carrier_idle;
      dispatch_idle_q <= dispatch_idle;
      fifos_empty_q   <= fifos_empty;
      core_idle       <= (&carrier_idle_q) & dispatch_idle_q & fifos_empty_q;
    end
  end

  // Sequencer position: pass 0 solid, 1 checkerboard (March C-), 2 address in data
  logic [1:0]             pass;
  logic [2:0]             step;
  logic                   phase;
  logic [BANK_ADDR_W-1:0] address;

  logic march;
  logic two_ops;
  logic descending;
  logic op_read;
  logic op_inv;
  logic element_end;
  logic pass_end;
  logic test_end;

  assign march      = (pass != PAT_ADDRESS);
  assign two_ops    = march & (step >= 3'd1) & (step <= 3'd4);
  assign descending = march & (step >= 3'd3) & (step <= 3'd4);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Address pass: 0 up w, 1 up r.
  always_comb begin
    if (!march) begin
      op_read = (step == 3'd1);
      op_inv  = 1'b0;
    end else if (two_ops) begin
      op_read = ~phase;
      op_inv  = phase ^ ((step == 3'd2) | (step == 3'd4));
    end else begin
      op_read = (step == 3'd5);
      op_inv  = 1'b0;
    end
  end

  assign element_end = (~two_ops | phase) & (address == (descending ? '0 : ADDR_LAST));
  assign pass_end    = element_end & (step == (march ? 3'd5 : 3'd1));
  assign test_end    = pass_end & ~march;

  // Next element starts at its own end of the address range
  logic [2:0] step_next;
  logic       descending_next;

  assign step_next       = pass_end ? 3'd0 : step + 3'd1;
  assign descending_next = ~pass_end & march & (step_next >= 3'd3) & (step_next <= 3'd4);

  logic position_clk;
  logic position_enable;

  assign position_enable = start | (state == TEST);

  dfr_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (position_enable),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass    <= PAT_SOLID;
      step    <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (start) begin
      pass    <= PAT_SOLID;
      step    <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (two_ops && !phase) begin
      phase   <= 1'b1;
    end else if (!element_end) begin
      phase   <= 1'b0;
      address <= descending ? address - 1'b1 : address + 1'b1;
    end else begin
      phase   <= 1'b0;
      step    <= step_next;
      pass    <= pass_end ? pass + 2'd1 : pass;
      address <= descending_next ? ADDR_LAST : '0;
    end
  end

  // Controller state
  logic [4:0] count;
  logic       count_reset;
  logic       enter_enable;
  logic       enter_disable;
  logic       finish;

  assign enter_enable  = (state == QUIESCE) & (count >= 5'(QUIESCE_CYCLES - 1)) & core_idle;
  assign enter_disable = (state == DRAIN) & (count == 5'(FAIL_LATENCY + 1));
  assign finish        = (state == DISABLE) & (count == 5'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
          end
        end
        QUIESCE: begin
          if (enter_enable) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          state <= TEST;
        end
        TEST: begin
          if (test_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (enter_disable) begin
            state <= DISABLE;
          end
        end
        DISABLE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Cycles spent in the current state, saturating
  assign count_reset = (state == IDLE) | (state == ENABLE) | (state == TEST) | enter_disable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (count_reset) begin
      count <= '0;
    end else if (count != '1) begin
      count <= count + 5'd1;
    end
  end

  // Run flags and enables
  // Dispatch stops at once and the carriers close four cycles later. A grant made just before the
  // stop then reaches its read engine ahead of the quiesce, so no drain starts during it.
  logic close_carriers;

  assign close_carriers = (state == QUIESCE) & (count == 5'(QUIESCE_DELAY - 1));
  assign stop           = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      quiesce <= 1'b0;
      started <= 1'b0;
      done    <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        started <= 1'b1;
        done    <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        quiesce <= 1'b0;
        done    <= 1'b1;
      end
      if (close_carriers) begin
        quiesce <= 1'b1;
      end
      if (enter_enable) begin
        bist_en <= 1'b1;
      end else if (enter_disable) begin
        bist_en <= 1'b0;
      end
    end
  end

  // Command register
  logic test_op;
  logic command_clk;

  assign test_op = (state == TEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= test_op;
      bist_wen <= test_op & ~op_read;
      bist_ren <= test_op & op_read;
    end
  end

  // Every read is compared
  assign bist_cmp = bist_ren;

  dfr_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (test_op),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      bist_pat  <= PAT_SOLID;
      bist_inv  <= 1'b0;
    end else begin
      bist_addr <= address;
      bist_pat  <= pass;
      bist_inv  <= op_inv;
    end
  end

  // Result input register and address delay
  // The address of the command on the ports in cycle t is at stage FAIL_LATENCY in cycle
  // t + FAIL_LATENCY + 1, next to that command's registered result.
  logic                                      result_clk;
  logic [MACROS-1:0]                         fail_q;
  logic [MACROS-1:0][5:0]                    bit_q;
  logic [FAIL_LATENCY:0][BANK_ADDR_W-1:0]    address_delay;

  dfr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q        <= '0;
      bit_q         <= '0;
      address_delay <= '0;
    end else begin
      fail_q        <= bist_fail;
      bit_q         <= bist_bit;
      address_delay <= {address_delay[FAIL_LATENCY-1:0], bist_addr};
    end
  end

  // First failure of the run
  logic       any_fail;
  logic [3:0] fail_macro;
  logic       failed;
  logic       record;

  assign any_fail = |fail_q;

  always_comb begin
    fail_macro = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_q[m]) begin
        fail_macro = 4'(m);
      end
    end
  end

  assign record = running & any_fail & ~failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else if (start) begin
      failed <= 1'b0;
    end else if (record) begin
      failed <= 1'b1;
    end
  end

  logic                   record_clk;
  logic [3:0]             record_macro;
  logic [BANK_ADDR_W-1:0] record_addr;
  logic [5:0]             record_bit;

  dfr_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_macro <= '0;
      record_addr  <= '0;
      record_bit   <= '0;
    end else begin
      record_macro <= fail_macro;
      record_addr  <= address_delay[FAIL_LATENCY];
      record_bit   <= bit_q[fail_macro];
    end
  end

  // Published result of the last completed run
  // These registers have no reset. A core reset clears done, which hides them in BIST_STATUS and
  // MBIST_STATUS alike, and leaving them alone keeps them stable for the TAP, which reads them
  // across the crossing while its synchronized done is still 1.
  logic publish_clk;

  dfr_clock_gate u_publish_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    result_pass  <= ~failed;
    result_macro <= failed ? record_macro : 4'd0;
    result_addr  <= failed ? record_addr : '0;
    result_bit   <= failed ? record_bit : 6'd0;
  end

  // Result fields read 0 until the run is done
  logic [20:0] shown;

  assign shown  = done ? {result_bit, result_addr, result_macro} : 21'd0;
  assign status = {shown, running, done & result_pass, done};

endmodule
