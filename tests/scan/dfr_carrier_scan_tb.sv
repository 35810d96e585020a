// Scan shift and capture of the partition's final netlist
`timescale 1ns/1ps

module dfr_carrier_scan_tb;

  `include "scan_expect.svh"

  logic                   clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic                   scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Functional inputs at rest, reset released
  dfr_carrier dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .car_valid    (1'b0),
    .car_i        (8'd0),
    .car_q        (8'd0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (6'd0),
    .reg_wdata    (18'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .dsc_valid    (),
    .dsc_info     (),
    .dsc_ack      (1'b0),
    .dsc_taken    (1'b0),
    .rd_start     (1'b0),
    .rd_credit    (1'b0),
    .rd_valid     (),
    .rd_data      (),
    .rd_last      (),
    .bist_quiesce (1'b0),
    .bist_idle    (),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (11'd0),
    .bist_pat     (2'd0),
    .bist_inv     (1'b0),
    .bist_cmp     (1'b0),
    .bist_fail    (),
    .bist_bit     ()
  );

  task automatic shift_clocks(input logic level);
    clk = level;
  endtask

  task automatic capture_clock(input logic level);
    clk = level;
  endtask

  `include "dfr_scan_steps.svh"

  initial begin
    time start;
    #100;
    start = $time;
    shift_pattern();
    capture_and_unload();

    if (dut.u_sram_enable_probe.samples == 0) begin
      fault("the SRAM enables were never sampled in scan mode");
    end else if (dut.u_sram_enable_probe.violations != 0) begin
      fault($sformatf("SRAM enables high or unknown in %0d of %0d samples in scan mode",
                      dut.u_sram_enable_probe.violations, dut.u_sram_enable_probe.samples));
    end else begin
      $display("PASS SRAM enables: A_MEN, A_BIST_MEN and A_BIST_EN of 4 banks low in all %0d samples",
               dut.u_sram_enable_probe.samples);
    end

    $display("scan shift of dfr_carrier: %0d shift cycles, %0d unload cycles, %0d ns simulated",
             SHIFT_CYCLES, SCAN_LONGEST, ($time - start));
    if (faults == 0) begin
      $display("scan shift of dfr_carrier: passed");
    end else begin
      $error("scan shift of dfr_carrier: failed with %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("scan shift of dfr_carrier: failed, watchdog expired");
    $finish;
  end

endmodule
