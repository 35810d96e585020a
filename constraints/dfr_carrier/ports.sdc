# Port budgets of the partition

source /opt/signoff/sdc.tcl

# Every port is registered on both sides. The partition keeps 40% of the period between its
# pins and its boundary flops, and the top gets the other 60% for the crossing to its hub stage.
set outside [expr {0.6 * $clk_period}]

# Drivers and loads
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

set from_clk [at_mean_arrival clk]

# Carrier symbols
set car_in [get_ports {car_valid car_i[*] car_q[*]}]
set_input_delay {*}$from_clk -max $outside $car_in
set_input_delay {*}$from_clk -min 0 $car_in

# Register bus
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$from_clk -max $outside $reg_in
set_input_delay {*}$from_clk -min 0 $reg_in
set_output_delay {*}$from_clk -max $outside $reg_out
set_output_delay {*}$from_clk -min 0 $reg_out

# Descriptor hand-off
set dsc_in [get_ports {dsc_ack dsc_taken}]
set dsc_out [get_ports {dsc_valid dsc_info[*]}]
set_input_delay {*}$from_clk -max $outside $dsc_in
set_input_delay {*}$from_clk -min 0 $dsc_in
set_output_delay {*}$from_clk -max $outside $dsc_out
set_output_delay {*}$from_clk -min 0 $dsc_out

# Drain
set rd_in [get_ports {rd_start rd_credit}]
set rd_out [get_ports {rd_valid rd_data[*] rd_last}]
set_input_delay {*}$from_clk -max $outside $rd_in
set_input_delay {*}$from_clk -min 0 $rd_in
set_output_delay {*}$from_clk -max $outside $rd_out
set_output_delay {*}$from_clk -min 0 $rd_out

# Memory BIST
set bist_in [get_ports {bist_quiesce bist_en bist_men bist_wen bist_ren bist_addr[*] bist_pat[*] bist_inv bist_cmp}]
set bist_out [get_ports {bist_idle bist_fail[*] bist_bit[*]}]
set_input_delay {*}$from_clk -max $outside $bist_in
set_input_delay {*}$from_clk -min 0 $bist_in
set_output_delay {*}$from_clk -max $outside $bist_out
set_output_delay {*}$from_clk -min 0 $bist_out

# Scan
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$from_clk -max $outside $scan_in
set_input_delay {*}$from_clk -min 0 $scan_in
if {$dfr_mode in {scan_shift scan_capture}} {
  # Each chain ends in a lockup latch that passes its bit at the falling edge, so the top
  # keeps 40% of the period for scan_out instead of 60%.
  set_output_delay {*}$from_clk -max [expr {0.4 * $clk_period}] $scan_out
  set_output_delay {*}$from_clk -min 0 $scan_out
} else {
  # The top reads scan_out only in shift, which the scan modes time. In the other modes the
  # lockup latch would leave the top half a period, for a path that carries no data.
  set_output_delay {*}$from_clk -max $outside $scan_out
  set_output_delay {*}$from_clk -min 0 $scan_out
  set_false_path -to $scan_out
}

# Reset
set_input_delay {*}$from_clk -max $outside [get_ports rst_n]
set_input_delay {*}$from_clk -min 0 [get_ports rst_n]
if {$dfr_mode in {func mbist}} {
  # Outside the scan modes rst_n reaches only the reset synchronizer, so it is asynchronous.
  # Its release is bounded to one period and its removal check is dropped.
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
