// TAP instructions and a full memory BIST run on the top's final netlist
`timescale 1ns/1ps

module dfr_top_tap_tb;

  localparam real CLK_NS  = 11.764;
  localparam real HCLK_NS = 20.0;

  localparam logic [31:0] ID_CODE = 32'h1DF40001;

  // Specification limit of a BIST run, in core cycles
  localparam int BIST_LIMIT = 48000;
  localparam int BIST_TIMEOUT = 60000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  logic tck;
  logic trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  dfr_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Functional inputs at rest
  dfr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .car0_valid    (1'b0),
    .car0_i        (8'd0),
    .car0_q        (8'd0),
    .car1_valid    (1'b0),
    .car1_i        (8'd0),
    .car1_q        (8'd0),
    .car2_valid    (1'b0),
    .car2_i        (8'd0),
    .car2_q        (8'd0),
    .car3_valid    (1'b0),
    .car3_i        (8'd0),
    .car3_q        (8'd0),
    .dec0_valid    (),
    .dec0_ready    (1'b1),
    .dec0_data     (),
    .dec0_last     (),
    .dec0_desc     (),
    .dec1_valid    (),
    .dec1_ready    (1'b1),
    .dec1_data     (),
    .dec1_last     (),
    .dec1_desc     (),
    .dec2_valid    (),
    .dec2_ready    (1'b1),
    .dec2_data     (),
    .dec2_last     (),
    .dec2_desc     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // Core cycles, and those with the BIST controller's running flag set
  int cycle = 0;
  int running_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.\u_mbist.running$_DFFE_PP0P_ .Q === 1'b1) begin
      running_cycles <= running_cycles + 1;
    end
  end

  int faults = 0;

  task automatic fault(input string text);
    faults++;
    $display("FAIL %s", text);
  endtask

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    if ((seen & mask) !== (wanted & mask)) begin
      fault($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen & mask, wanted & mask));
    end else begin
      $display("PASS %s: 0x%0h", what, seen & mask);
    end
  endtask

  initial begin
    logic [3:0]  captured;
    logic [63:0] out;
    logic        previous;
    logic [23:0] status;
    int          request_cycle;
    int          seen_running;
    int          seen_done;
    time         start;

    // Resets
    tap.reset();
    #200;
    hresetn = 1'b1;
    #50;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // IDCODE after reset, and loaded again
    tap.shift_dr(32, 64'd0, out);
    expect_value("IDCODE after reset", out, 64'(ID_CODE), 32);
    tap.shift_ir(4'h1, captured);
    expect_value("IR capture", 64'(captured), 64'b0001, 4);
    tap.shift_dr(32, 64'd0, out);
    expect_value("IDCODE", out, 64'(ID_CODE), 32);

    // BYPASS and an unused code: one bit of delay, captured 0
    tap.shift_ir(4'hF, captured);
    tap.shift_dr(16, 64'hB3C5, out);
    expect_value("BYPASS 0xF, 16 bits of 0xB3C5", out, {64'hB3C5, 1'b0}, 16);
    tap.shift_ir(4'h5, captured);
    tap.shift_dr(16, 64'h5A0F, out);
    expect_value("BYPASS 0x5, 16 bits of 0x5A0F", out, {64'h5A0F, 1'b0}, 16);

    // SCAN_CFG: each access reads back what the one before wrote
    tap.write_scan_mode(1'b1, previous);
    expect_value("SCAN_CFG after reset", 64'(previous), 64'd0, 1);
    tap.write_scan_mode(1'b0, previous);
    expect_value("SCAN_CFG after writing 1", 64'(previous), 64'd1, 1);
    tap.write_scan_mode(1'b0, previous);
    expect_value("SCAN_CFG after writing 0", 64'(previous), 64'd0, 1);

    // BIST status before any run
    tap.shift_ir(4'h4, captured);
    tap.shift_dr(24, 64'd0, out);
    expect_value("MBIST_STATUS before the run", out, 64'd0, 24);

    // BIST run, polled through MBIST_STATUS until done
    start = $time;
    tap.shift_ir(4'h3, captured);
    request_cycle = cycle;
    tap.shift_ir(4'h4, captured);
    seen_running = -1;
    seen_done = -1;
    while (seen_done < 0 && cycle - request_cycle < BIST_TIMEOUT) begin
      tap.shift_dr(24, 64'd0, out);
      status = out[23:0];
      if (status[2] === 1'b1 && seen_running < 0) begin
        seen_running = cycle - request_cycle;
      end
      if (status[0] === 1'b1) begin
        seen_done = cycle - request_cycle;
      end else if ($isunknown(status)) begin
        fault($sformatf("MBIST_STATUS unknown during the run: %b", status));
        break;
      end
    end

    if (seen_done < 0) begin
      fault($sformatf("BIST not done %0d core cycles after MBIST_RUN, last status 0x%06h", cycle - request_cycle, status));
    end else begin
      $display("BIST status at done: 0x%06h (done %b, pass %b, running %b, macro %0d, address 0x%03h, bit %0d)",
               status, status[0], status[1], status[2], status[6:3], status[17:7], status[23:18]);
      if (seen_running < 0) begin
        fault("MBIST_STATUS never showed running");
      end
      if (status !== 24'h000003) begin
        fault($sformatf("BIST did not pass: macro %0d, address 0x%03h, bit %0d", status[6:3], status[17:7], status[23:18]));
      end else begin
        $display("PASS BIST of all 16 banks: done and pass");
      end
      $display("BIST cycles: %0d core cycles with running set, MBIST_STATUS showed running %0d and done %0d core cycles after MBIST_RUN",
               running_cycles, seen_running, seen_done);
      if (running_cycles == 0 || running_cycles > BIST_LIMIT) begin
        fault($sformatf("BIST run of %0d core cycles, the limit is %0d", running_cycles, BIST_LIMIT));
      end else begin
        $display("PASS BIST run within %0d core cycles", BIST_LIMIT);
      end
    end
    $display("tap check of dfr_top: %0d ns simulated for the BIST run", ($time - start));

    if (faults == 0) begin
      $display("tap check of dfr_top: passed");
    end else begin
      $error("tap check of dfr_top: failed with %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("tap check of dfr_top: failed, watchdog expired");
    $finish;
  end

endmodule
