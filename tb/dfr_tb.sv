// Deframer top-level testbench
module dfr_tb;
  import dfr_pkg::*;
  import dfr_model_pkg::*;
  import dfr_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_TOP_CTRL     = 12'h004;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h008;
  localparam logic [11:0] REG_PORT_FRAMES  = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h018;
  localparam logic [31:0] ID_VALUE         = 32'h1DF4_0001;

  localparam int CAR_CTRL        = 'h00;
  localparam int CAR_SOF_THRESH  = 'h01;
  localparam int CAR_PLSC_THRESH = 'h02;
  localparam int CAR_GAIN        = 'h03;
  localparam int CAR_SEED_A      = 'h04;
  localparam int CAR_SEED_B      = 'h05;
  localparam int CAR_STATUS      = 'h08;
  localparam int CAR_LAST_FRAME  = 'h09;
  localparam int CAR_FRAMES_OK   = 'h0A;
  localparam int CAR_DUMMY       = 'h0B;
  localparam int CAR_UNSUPPORTED = 'h0C;
  localparam int CAR_WEAK        = 'h0D;
  localparam int CAR_DROP_NOSLOT = 'h0E;
  localparam int CAR_DROP_QUEUE  = 'h0F;
  localparam int CAR_DROP_BIST   = 'h10;
  localparam int CAR_LOCK_LOST   = 'h11;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG     = 4'h2;
  localparam logic [3:0] IR_MBIST_RUN    = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  // Settings the bench writes at start-up
  localparam logic [15:0] SOF_THRESH_RUN  = SOF_THRESH_RESET;
  localparam logic [7:0]  PLSC_THRESH_RUN = PLSC_THRESH_RESET;

  // BIST: running cycles with an idle core, and the limit
  localparam int BIST_RUNNING_CYCLES = 45_085;
  localparam int BIST_LIMIT_CYCLES   = 48_000;

  // Minimum reset lengths in ns
  localparam real CORE_RESET_NS   = 200.0;
  localparam real FABRIC_RESET_NS = 80.0;
  localparam real TAP_RESET_NS    = 100.0;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  real  period_ns = 11.764;
  longint cycle = 0;
  longint hcycle = 0;

  // Resets start high and fall within the first nanosecond, before any clock edge, so that every
  // asynchronous reset acts at once from any start state. They are then released for a few cycles
  // of every clock and asserted again for the power-on reset, so that the synchronized resets also
  // reach their flops with a falling edge.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    #(0.5);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  // Ports of the design
  logic [CARRIERS-1:0]          car_valid;
  logic [CARRIERS-1:0][SYM_W-1:0] car_i;
  logic [CARRIERS-1:0][SYM_W-1:0] car_q;
  logic [PORTS-1:0]             dec_valid;
  logic [PORTS-1:0]             dec_ready;
  logic [PORTS-1:0][WORD_W-1:0] dec_data;
  logic [PORTS-1:0]             dec_last;
  logic [PORTS-1:0][DESC_W-1:0] dec_desc;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [TOP_CHAINS-1:0] scan_out;

  dfr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .car0_valid    (car_valid[0]),
    .car0_i        (car_i[0]),
    .car0_q        (car_q[0]),
    .car1_valid    (car_valid[1]),
    .car1_i        (car_i[1]),
    .car1_q        (car_q[1]),
    .car2_valid    (car_valid[2]),
    .car2_i        (car_i[2]),
    .car2_q        (car_q[2]),
    .car3_valid    (car_valid[3]),
    .car3_i        (car_i[3]),
    .car3_q        (car_q[3]),
    .dec0_valid    (dec_valid[0]),
    .dec0_ready    (dec_ready[0]),
    .dec0_data     (dec_data[0]),
    .dec0_last     (dec_last[0]),
    .dec0_desc     (dec_desc[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_ready    (dec_ready[1]),
    .dec1_data     (dec_data[1]),
    .dec1_last     (dec_last[1]),
    .dec1_desc     (dec_desc[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_ready    (dec_ready[2]),
    .dec2_data     (dec_data[2]),
    .dec2_last     (dec_last[2]),
    .dec2_desc     (dec_desc[2]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       ({TOP_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // Bench components
  dfr_tb_source u_src0 (.clk(clk), .valid(car_valid[0]), .sym_i(car_i[0]), .sym_q(car_q[0]));
  dfr_tb_source u_src1 (.clk(clk), .valid(car_valid[1]), .sym_i(car_i[1]), .sym_q(car_q[1]));
  dfr_tb_source u_src2 (.clk(clk), .valid(car_valid[2]), .sym_i(car_i[2]), .sym_q(car_q[2]));
  dfr_tb_source u_src3 (.clk(clk), .valid(car_valid[3]), .sym_i(car_i[3]), .sym_q(car_q[3]));

  dfr_tb_sink #(.PORT(0)) u_sink0 (.clk(clk), .rst_n(rst_n), .cycle(cycle), .valid(dec_valid[0]), .ready(dec_ready[0]),
                                   .data(dec_data[0]), .last(dec_last[0]), .desc(dec_desc[0]));
  dfr_tb_sink #(.PORT(1)) u_sink1 (.clk(clk), .rst_n(rst_n), .cycle(cycle), .valid(dec_valid[1]), .ready(dec_ready[1]),
                                   .data(dec_data[1]), .last(dec_last[1]), .desc(dec_desc[1]));
  dfr_tb_sink #(.PORT(2)) u_sink2 (.clk(clk), .rst_n(rst_n), .cycle(cycle), .valid(dec_valid[2]), .ready(dec_ready[2]),
                                   .data(dec_data[2]), .last(dec_last[2]), .desc(dec_desc[2]));

  dfr_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  dfr_tb_tap u_tap (.tck(tck), .tms(tap_tms), .tdi(tap_tdi), .tdo(tap_tdo));

  dfr_tb_stream     streams[CARRIERS];
  dfr_tb_scoreboard board;

  // Test state
  string  test_name;
  int     seed = 1;
  int     errors = 0;
  int unsigned data_seed = 32'h0000_1000;
  int unsigned pick_state = 32'h2545_F491;
  int     tx_code[CARRIERS];
  int     amplitude[CARRIERS];
  int     noise[CARRIERS];
  logic [7:0] gain_written[CARRIERS];
  int     port_frames_since_reset[PORTS];
  real    watchdog_ns = 5.0e6;

  // Clock generators with odd phase offsets
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    #3.217;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.031;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #13.907;
    forever #25.0 tck = ~tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;


  // Frames counted at the ports since the last core reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        port_frames_since_reset[p] = 0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (dec_valid[p] && dec_ready[p] && dec_last[p])
          port_frames_since_reset[p]++;
    end
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    report();
  end

  //------------------------------------------------------------------
  // Helpers
  //------------------------------------------------------------------

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %s: %s (cycle %0d, %0.3f ns)", test_name, text, cycle, $realtime);
  endfunction

  function automatic int pick(input int low, input int high);
    return dfr_rand_range(pick_state, low, high);
  endfunction

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(input int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic int total_errors();
    return errors + board.errors + u_ahb.errors + u_sink0.errors + u_sink1.errors + u_sink2.errors;
  endfunction

  task automatic report();
    int count;
    count = total_errors();
    $display("test %s: %0d frames checked, %0d errors", test_name,
             board.seen.size(), count);
    if (count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [11:0] car_address(input int carrier, input int index);
    return 12'h100 + 12'(carrier) * 12'h100 + 12'(index * 4);
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    u_ahb.write_ok(address, value);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    u_ahb.read_ok(address, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s at %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // A carrier setting goes to the design and to the model
  task automatic car_write(input int carrier, input int index, input logic [31:0] value);
    reg_write(car_address(carrier, index), value);
    streams[carrier].model.write_reg(index, value);
    if (index == CAR_GAIN)
      gain_written[carrier] = value[7:0];
  endtask

  task automatic car_read(input int carrier, input int index, output logic [31:0] value);
    reg_read(car_address(carrier, index), value);
  endtask

  // Frame stimulus
  task automatic add_frame(input int carrier, input int modcod, input bit short_frame, input bit pilots);
    dfr_frame_opts_t opts;
    opts = dfr_default_opts();
    add_frame_opts(carrier, modcod, short_frame, pilots, opts);
  endtask

  task automatic add_frame_opts(input int carrier, input int modcod, input bit short_frame, input bit pilots,
                                input dfr_frame_opts_t opts);
    bit [17:0] seed_a;
    bit [17:0] seed_b;
    byte frame_i[$];
    byte frame_q[$];
    dfr_stimulus::seeds(tx_code[carrier], seed_a, seed_b);
    if (opts.noise_amp == 0 && noise[carrier] > 0) begin
      opts.noise_amp = noise[carrier];
      opts.noise_seed = data_seed * 7 + 1;
    end
    data_seed++;
    dfr_stimulus::frame(modcod, short_frame, pilots, amplitude[carrier], seed_a, seed_b, data_seed, opts,
                         frame_i, frame_q);
    streams[carrier].append(frame_i, frame_q);
  endtask

  // Short frames of random MODCOD
  task automatic add_random_frames(input int carrier, input int count, input bit allow_pilots);
    for (int k = 0; k < count; k++)
      add_frame(carrier, pick(1, 28), 1'b1, allow_pilots ? pick(0, 1) : 0);
  endtask

  //------------------------------------------------------------------
  // Resets and start-up
  //------------------------------------------------------------------

  // Streams stop over a core reset, and the models restart with the design.
  // The carriers come out of reset disabled, so the streams stay stopped
  // until the test has configured them again.
  // Model counts at the last clearing write of each event counter
  int cleared_dummy[CARRIERS];
  int cleared_unsupported[CARRIERS];
  int cleared_weak[CARRIERS];
  int cleared_lock_lost[CARRIERS];

  task automatic core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic core_reset_assert();
    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b0;
    #(0.37);
    rst_n = 1'b0;
    u_sink0.forget();
    u_sink1.forget();
    u_sink2.forget();
  endtask

  // A source drives at one clk edge the symbol sampled at the next. The partitions take the
  // symbol of the fourth edge after the release first, so the calls at the first two edges
  // reach no model. The symbol of the first edge was taken before the model reset.
  task automatic core_reset_release();
    rst_n = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      board.forget(c);
      streams[c].model.reset();
      streams[c].reset_drops = 2;
      cleared_dummy[c] = 0;
      cleared_unsupported[c] = 0;
      cleared_weak[c] = 0;
      cleared_lock_lost[c] = 0;
      gain_written[c] = 8'h40;
    end
    board.clear();
  endtask

  // Core access after a core reset: ERROR until the bridge is ready again
  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    do begin
      u_ahb.read(REG_ID, value, error);
      tries++;
    end while (error && tries < 50);
    if (error)
      fail("register access still answered with ERROR long after reset");
    else if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
  endtask

  task automatic restart_streams();
    for (int c = 0; c < CARRIERS; c++)
      configure(c, 1'b1);
    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b1;
  endtask

  // A write that lands while the carrier may be in acquisition: the stream
  // pauses, so the design and the model see the change between the same symbols
  task automatic paused_car_write(input int carrier, input int index, input logic [31:0] value);
    streams[carrier].running = 1'b0;
    clocks(120);
    car_write(carrier, index, value);
    clocks(4);
    streams[carrier].running = 1'b1;
  endtask

  // The slave samples no address phase before the third hclk edge after the
  // release, and the TAP ignores TMS at the first two tck edges
  task automatic fabric_reset(input real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
    hclocks(2);
  endtask

  task automatic tap_reset(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
  endtask

  // Thresholds are written explicitly, so the runs do not rest on reset values
  task automatic configure(input int carrier, input bit enable);
    car_write(carrier, CAR_SOF_THRESH, 32'(SOF_THRESH_RUN));
    car_write(carrier, CAR_PLSC_THRESH, 32'(PLSC_THRESH_RUN));
    car_write(carrier, CAR_GAIN, 32'(gain_written[carrier]));
    set_code(carrier, tx_code[carrier]);
    car_write(carrier, CAR_CTRL, 32'(enable));
  endtask

  task automatic set_code(input int carrier, input int code);
    bit [17:0] seed_a;
    bit [17:0] seed_b;
    dfr_stimulus::seeds(code, seed_a, seed_b);
    car_write(carrier, CAR_SEED_A, 32'(seed_a));
    car_write(carrier, CAR_SEED_B, 32'(seed_b));
  endtask

  // All three resets released for a few cycles of every clock, then asserted together again and released
  task automatic power_on_reset();
    #(100.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #(250.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
  endtask

  task automatic start_up();
    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b0;
    power_on_reset();
    clocks(20);
    for (int c = 0; c < CARRIERS; c++)
      configure(c, 1'b1);
    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b1;
  endtask

  //------------------------------------------------------------------
  // Waiting and final checks
  //------------------------------------------------------------------

  function automatic bit sources_empty();
    for (int c = 0; c < CARRIERS; c++)
      if (streams[c].pending() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Sources sent everything and no port showed a word for a while
  task automatic wait_quiet(input int quiet_cycles, input longint limit);
    longint start;
    int still;
    start = cycle;
    still = 0;
    while (still < quiet_cycles) begin
      @(posedge clk);
      if (!sources_empty() || dec_valid != '0)
        still = 0;
      else
        still++;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not settle within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Every frame that the model finished was accepted by the top or counted as
  // a drop. Accepted frames reach a port, except those that a BIST start
  // discards from the partition's frame FIFO, which no counter records.
  // Counters count from the last core reset.
  task automatic reconcile(input bit expect_no_drops, input bit after_bist);
    logic [31:0] value;
    int noslot;
    int refused;
    int bist;
    int frames_ok;
    int discarded;
    for (int c = 0; c < CARRIERS; c++) begin
      board.forget(c);
      car_read(c, CAR_DROP_NOSLOT, value);
      noslot = value[15:0];
      car_read(c, CAR_DROP_QUEUE, value);
      refused = value[15:0];
      car_read(c, CAR_DROP_BIST, value);
      bist = value[15:0];
      car_read(c, CAR_FRAMES_OK, value);
      frames_ok = value[15:0];
      discarded = frames_ok - board.matched[c];
      $display("carrier %0d: %0d frames delivered, %0d missing; FRAMES_OK %0d DROP_NOSLOT %0d DROP_QUEUE %0d DROP_BIST %0d",
               c, board.matched[c], board.skipped[c], frames_ok, noslot, refused, bist);
      if (streams[c].model.cnt_frames % 65536 != (frames_ok + noslot + refused + bist) % 65536)
        fail($sformatf("carrier %0d: the model finished %0d frames, the counters account for %0d", c,
                       streams[c].model.cnt_frames, frames_ok + noslot + refused + bist));
      if (board.skipped[c] != noslot + refused + bist + discarded)
        fail($sformatf("carrier %0d: %0d frames missing at the ports, the counters give %0d", c, board.skipped[c],
                       noslot + refused + bist + discarded));
      if (discarded < 0 || (!after_bist && discarded != 0) || discarded > 10)
        fail($sformatf("carrier %0d: FRAMES_OK %0d against %0d frames delivered", c, frames_ok, board.matched[c]));
      if (expect_no_drops && board.skipped[c] != 0)
        fail($sformatf("carrier %0d: %0d frames dropped in a run without pressure", c, board.skipped[c]));
      check_event_counters(c);

      // Every slot comes back once the carrier's frames are all delivered or dropped
      car_read(c, CAR_STATUS, value);
      if (!value[1] && value[7:2] != 6'd32)
        fail($sformatf("carrier %0d: %0d slots free with no frame in progress", c, value[7:2]));

      // A clearing write empties an event counter, which then counts from the model's count there
      for (int index = CAR_DUMMY; index <= CAR_WEAK; index++)
        car_write(c, index, 32'h0);
      car_write(c, CAR_LOCK_LOST, 32'h0);
      cleared_dummy[c] = streams[c].model.cnt_dummy;
      cleared_unsupported[c] = streams[c].model.cnt_unsupported;
      cleared_weak[c] = streams[c].model.cnt_weak;
      cleared_lock_lost[c] = streams[c].model.cnt_lock_lost;
      check_event_counters(c);
    end
    for (int p = 0; p < PORTS; p++)
      reg_expect(REG_PORT_FRAMES + 12'(4 * p), 32'hFFFF, 32'(port_frames_since_reset[p]),
                 $sformatf("PORT%0d_FRAMES", p));
  endtask

  task automatic check_event_counters(input int carrier);
    dfr_carrier_model model;
    model = streams[carrier].model;
    reg_expect(car_address(carrier, CAR_DUMMY), 32'hFFFF, model.cnt_dummy - cleared_dummy[carrier],
               $sformatf("carrier %0d DUMMY_FRAMES", carrier));
    reg_expect(car_address(carrier, CAR_UNSUPPORTED), 32'hFFFF, model.cnt_unsupported - cleared_unsupported[carrier],
               $sformatf("carrier %0d UNSUPPORTED", carrier));
    reg_expect(car_address(carrier, CAR_WEAK), 32'hFFFF, model.cnt_weak - cleared_weak[carrier],
               $sformatf("carrier %0d WEAK_HEADER", carrier));
    reg_expect(car_address(carrier, CAR_LOCK_LOST), 32'hFFFF, model.cnt_lock_lost - cleared_lock_lost[carrier],
               $sformatf("carrier %0d LOCK_LOST", carrier));
  endtask

  //------------------------------------------------------------------
  // Tests
  //------------------------------------------------------------------

  `include "dfr_tb_tests.svh"

  // Objects go in before the first clock edge
  initial begin
    board = new();
    for (int c = 0; c < CARRIERS; c++) begin
      streams[c] = new(c);
      board.models[c] = streams[c].model;
      tx_code[c] = 0;
      amplitude[c] = 96;
      noise[c] = 6;
      gain_written[c] = 8'h40;
    end
    u_src0.stream = streams[0];
    u_src1.stream = streams[1];
    u_src2.stream = streams[2];
    u_src3.stream = streams[3];
    u_sink0.board = board;
    u_sink1.board = board;
    u_sink2.board = board;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      pick_state = 32'h2545_F491 ^ (seed * 32'h0101_0101 + 1);
    data_seed = 32'h1000 + seed * 977;
    void'($urandom(seed));
    for (int c = 0; c < CARRIERS; c++)
      streams[c].seed_gaps(seed + c);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    report();
  end

endmodule
