// Scan shift and capture of the top's final netlist, with the partitions' final netlist
`timescale 1ns/1ps

module dfr_top_scan_tb;

  `include "scan_expect.svh"

  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // Functional inputs at rest, core and fabric resets released
  dfr_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .dec0_ready    (1'b0),
    .dec0_data     (),
    .dec0_last     (),
    .dec0_desc     (),
    .dec1_valid    (),
    .dec1_ready    (1'b0),
    .dec1_data     (),
    .dec1_last     (),
    .dec1_desc     (),
    .dec2_valid    (),
    .dec2_ready    (1'b0),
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

  // Shift clocks clk and hclk together, capture clocks clk alone
  task automatic shift_clocks(input logic level);
    clk  = level;
    hclk = level;
  endtask

  task automatic capture_clock(input logic level);
    clk = level;
  endtask

  `include "dfr_scan_steps.svh"

  // Scan configuration through the TAP, whose register the chain file names
  logic scan_mode;
  assign scan_mode = dut.\u_tap.scan_mode$_DFFE_PN0P_ .Q;

  logic [3:0] partition_scan_mode;
  assign partition_scan_mode = {dut.u_car3.scan_mode, dut.u_car2.scan_mode, dut.u_car1.scan_mode, dut.u_car0.scan_mode};

  int probe_samples [4];
  int probe_violations [4];

  initial begin
    logic previous;
    time  start;

    // scan_en opens the TAP's data-register clock gate, which would then shift through Exit1-DR
    // and load the wrong bit, so it rises only after the TAP access
    tap.reset();
    tap.write_scan_mode(1'b1, previous);
    #100;
    scan_en = 1'b1;
    if (scan_mode !== 1'b1 || partition_scan_mode !== 4'hF) begin
      fault($sformatf("SCAN_CFG did not set scan_mode: TAP register %b, partitions %b", scan_mode, partition_scan_mode));
    end else begin
      $display("PASS scan_mode set through SCAN_CFG, seen by the four partitions");
    end

    start = $time;
    shift_pattern();
    capture_and_unload();

    if (scan_mode !== 1'b1) begin
      fault("scan_mode fell during the scan test");
    end

    probe_samples    = '{dut.u_car0.u_sram_enable_probe.samples, dut.u_car1.u_sram_enable_probe.samples,
                         dut.u_car2.u_sram_enable_probe.samples, dut.u_car3.u_sram_enable_probe.samples};
    probe_violations = '{dut.u_car0.u_sram_enable_probe.violations, dut.u_car1.u_sram_enable_probe.violations,
                         dut.u_car2.u_sram_enable_probe.violations, dut.u_car3.u_sram_enable_probe.violations};
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (probe_samples[carrier] == 0) begin
        fault($sformatf("u_car%0d: the SRAM enables were never sampled in scan mode", carrier));
      end else if (probe_violations[carrier] != 0) begin
        fault($sformatf("u_car%0d: SRAM enables high or unknown in %0d of %0d samples in scan mode",
                        carrier, probe_violations[carrier], probe_samples[carrier]));
      end
    end
    if (probe_violations.sum() == 0 && probe_samples[0] > 0 && probe_samples[1] > 0 && probe_samples[2] > 0
        && probe_samples[3] > 0) begin
      $display("PASS SRAM enables: A_MEN, A_BIST_MEN and A_BIST_EN of 16 banks low in all samples in scan mode (%0d a partition)",
               probe_samples[0]);
    end

    $display("scan shift of dfr_top: %0d shift cycles, %0d unload cycles, %0d ns simulated",
             SHIFT_CYCLES, SCAN_LONGEST, ($time - start));
    if (faults == 0) begin
      $display("scan shift of dfr_top: passed");
    end else begin
      $error("scan shift of dfr_top: failed with %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("scan shift of dfr_top: failed, watchdog expired");
    $finish;
  end

endmodule
