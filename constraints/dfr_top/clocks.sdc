# Clocks of the top

# All three clocks come from the tester at 25 MHz in the scan modes, in phase.
if {$dfr_mode in {scan_shift scan_capture}} {
  set clk_period 40.0
  set hclk_period 40.0
  set tck_period 40.0
} else {
  set clk_period 11.764
  set hclk_period 20.0
  set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
