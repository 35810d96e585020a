# Core clock of the partition

if {$dfr_mode in {scan_shift scan_capture}} {
  set clk_period 40.0
} else {
  set clk_period 11.764
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
