# Clock of each port of the top in the functional modes, for the timing of its view

set clock_periods {clk 11.764 hclk 20.0 tck 50.0}

# First matching pattern wins. scan_en also enables the scan flops of the hclk domain.
set port_clock_map {
  scan_en {clk hclk}
  car* clk
  dec* clk
  scan_* clk
  rst_n clk
  ahb_* hclk
  hresetn hclk
  tap_* tck
  trst_n tck
}

# On-chip variation of the mode
set derate_early 0.95
set derate_late 1.05

# Released through reset synchronizers, so they have no removal check
set async_resets {rst_n trst_n}
