// Switching activity of the design under the testbench, for a power estimate
// Placed beside the testbench in dfr_power_tb, it writes every net of bench.dut to a VCD file
// from +dump_from_ns to +dump_to_ns and prints both times. With +profile_ns=N it prints, for each
// N ns of the run, the carrier symbols taken and the decoder words delivered, to show where the
// traffic is steady.
`timescale 1ns/1ps

module dfr_activity_dump;

  real from_ns;
  real to_ns;
  string file_name;

  real profile_ns;
  int unsigned symbols;
  int unsigned words;

  always @(posedge bench.clk) begin
    symbols <= symbols + $countones(bench.car_valid);
    words <= words + $countones(bench.dec_valid & bench.dec_ready);
  end

  initial begin
    symbols = 0;
    words = 0;
    if ($value$plusargs("profile_ns=%f", profile_ns))
      forever begin
        #(profile_ns);
        $display("PROFILE %0.1f ns: %0d carrier symbols, %0d decoder words", $realtime, symbols, words);
        symbols = 0;
        words = 0;
      end
  end

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file_name)) begin
      $display("FAIL activity dump: +dump_from_ns, +dump_to_ns and +dump_file are needed");
      $fatal(1);
    end
    if (to_ns <= from_ns) begin
      $display("FAIL activity dump: the window ends before it starts");
      $fatal(1);
    end
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    $display("DUMP from %0.1f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("DUMP to %0.1f ns", $realtime);
  end

endmodule
