// Four-state run of the top's final netlist: no control output unknown after reset
`timescale 1ns/1ps

module dfr_top_reset_tb;

  localparam real CLK_NS  = 11.764;
  localparam real HCLK_NS = 20.0;
  localparam real TCK_NS  = 50.0;

  // Resets are held longer than their minimum (rst_n 200 ns, hresetn 80 ns, trst_n 100 ns)
  localparam real IDLE_NS    = 400.0;
  localparam real RESET_NS   = 500.0;
  localparam real RUN_NS     = 300 * CLK_NS;
  localparam real MINIMUM_NS = 200.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;
  always #(TCK_NS / 2) tck = ~tck;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [2:0]  dec_valid;
  logic [2:0]  dec_last;
  logic [63:0] dec_data [3];
  logic [53:0] dec_desc [3];
  logic        tap_tdo;
  logic [15:0] scan_out;

  // Inputs at rest: TMS and TDI high as their pull-ups leave them, no transfers, decoders not ready
  dfr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b1),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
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
    .dec0_valid    (dec_valid[0]),
    .dec0_ready    (1'b0),
    .dec0_data     (dec_data[0]),
    .dec0_last     (dec_last[0]),
    .dec0_desc     (dec_desc[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_ready    (1'b0),
    .dec1_data     (dec_data[1]),
    .dec1_last     (dec_last[1]),
    .dec1_desc     (dec_desc[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_ready    (1'b0),
    .dec2_data     (dec_data[2]),
    .dec2_last     (dec_last[2]),
    .dec2_desc     (dec_desc[2]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Control outputs, one name a bit
  localparam int CONTROLS = 25;

  logic [CONTROLS-1:0] controls;
  string               control_name [CONTROLS];

  assign controls = {scan_out, tap_tdo, dec_last, dec_valid, ahb_hresp, ahb_hreadyout};

  initial begin
    control_name[0] = "ahb_hreadyout";
    control_name[1] = "ahb_hresp";
    for (int port = 0; port < 3; port++) begin
      control_name[2 + port] = $sformatf("dec%0d_valid", port);
      control_name[5 + port] = $sformatf("dec%0d_last", port);
    end
    control_name[8] = "tap_tdo";
    for (int chain = 0; chain < 16; chain++) begin
      control_name[9 + chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  // Every control bit is sampled each nanosecond, off the clock edges, from the moment the
  // resets have been held for their minimum
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown [CONTROLS];
  real  first_unknown [CONTROLS];

  initial begin
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      unknown[bit_index] = 0;
    end
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if ($isunknown(controls[bit_index])) begin
            if (unknown[bit_index] == 0) begin
              first_unknown[bit_index] = $realtime;
            end
            unknown[bit_index]++;
          end
        end
      end
      #1;
    end
  end

  initial begin
    int   failures;
    int   data_unknown;
    real  release_time;
    string names;

    // Deasserted from the start, then asserted, then released one after another
    #(IDLE_NS - 1.5);
    $display("before reset: %0d of %0d control outputs unknown", $countbits(controls, 'x, 'z), CONTROLS);
    #1.5;
    rst_n   = 1'b0;
    #3.1;
    hresetn = 1'b0;
    #2.3;
    trst_n  = 1'b0;
    #(MINIMUM_NS);
    checking = 1'b1;
    #(RESET_NS - MINIMUM_NS);
    trst_n  = 1'b1;
    #7.7;
    hresetn = 1'b1;
    #13.9;
    rst_n   = 1'b1;
    release_time = $realtime;
    #(RUN_NS);
    checking = 1'b0;

    names = control_name[0];
    for (int bit_index = 1; bit_index < CONTROLS; bit_index++) begin
      names = {names, " ", control_name[bit_index]};
    end
    $display("outputs checked: %s", names);
    $display("checked every 1 ns from %0.1f ns (resets held for their minimum) to %0.1f ns, %0d cycles of clk after the last release",
             IDLE_NS + 5.4 + MINIMUM_NS, $realtime, int'(RUN_NS / CLK_NS));

    failures = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown[bit_index] != 0) begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.1f ns", control_name[bit_index],
                 unknown[bit_index], samples, first_unknown[bit_index]);
      end
    end

    // Data outputs are reported but not judged
    data_unknown = 0;
    for (int port = 0; port < 3; port++) begin
      data_unknown += $countbits(dec_data[port], 'x, 'z) + $countbits(dec_desc[port], 'x, 'z);
    end
    data_unknown += $countbits(ahb_hrdata, 'x, 'z);
    $display("data outputs (not judged): %0d of %0d bits unknown at the end", data_unknown, 3 * (64 + 54) + 32);

    if (failures == 0) begin
      $display("PASS %0d control outputs known in all %0d samples", CONTROLS, samples);
      $display("reset check of dfr_top: passed");
    end else begin
      $error("reset check of dfr_top: failed, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $finish;
  end

endmodule
