# Crossings between the asynchronous clocks, and the asynchronous resets

if {$dfr_mode in {func mbist}} {
  # clk, hclk and tck are asynchronous. Every crossing goes through a synchronizer or carries
  # data held stable behind one, so each is bounded to the faster clock's period, without
  # clock latency, and has no hold check.
  foreach {from to bound} [list \
      clk hclk $clk_period \
      hclk clk $clk_period \
      clk tck $clk_period \
      tck clk $clk_period \
      hclk tck $hclk_period \
      tck hclk $hclk_period] {
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # The core and TAP resets assert at any time and are released through a reset synchronizer in
  # their own domain. Each is bounded to its clock's period and has no removal check. hresetn is
  # released in step with hclk, as AHB-Lite requires, and is timed as an hclk input.
  foreach {port bound} [list rst_n $clk_period trst_n $tck_period] {
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
}
