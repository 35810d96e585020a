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

if {$dfr_mode in {scan_shift scan_capture}} {
  # The bridge's synchronizers in the scan modes. Shift loads them through their scan inputs, and
  # a capture pulse clocks clk or hclk, never both (a rule of the scan-chain definition), so their
  # functional inputs from the other clock carry nothing that a capture could race. Only the hold
  # check of those inputs is dropped; their setup stays timed, and the chains' own crossings,
  # through lockup latches into scan inputs, keep every check.
  set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_bridge.u_req_sync.meta*/D u_bridge.u_fabric_sync.meta*/D}]
  set_false_path -hold -from [get_clocks clk] -to [get_pins {u_bridge.u_ack_sync.meta*/D u_bridge.u_ready_sync.meta*/D}]
}
