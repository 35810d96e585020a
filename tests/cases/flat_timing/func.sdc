# The partition's functional constraints with the core clock at twice its rate

source [file join [file dirname [info script]] .. .. .. constraints dfr_carrier func.sdc]
create_clock -name clk -period 5.882 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]
