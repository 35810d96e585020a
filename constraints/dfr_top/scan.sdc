# Scan ports, on clk

set scan_in_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
if {$dfr_mode in {scan_shift scan_capture}} {
  set_input_delay {*}$from_clk -max 16.0 $scan_in_ports
  set_input_delay {*}$from_clk -min 0 $scan_in_ports
  set_output_delay {*}$from_clk -max 16.0 $scan_out_ports
  set_output_delay {*}$from_clk -min 0 $scan_out_ports
} else {
  # Outside the scan modes the scan inputs get the core's input budget, so that the flow
  # repairs scan_en with the functional paths.
  set_input_delay {*}$from_clk -max 4.7 $scan_in_ports
  set_input_delay {*}$from_clk -min 0 $scan_in_ports
  set_output_delay {*}$from_clk -max 4.1 $scan_out_ports
  set_output_delay {*}$from_clk -min 0 $scan_out_ports
  # The tester reads scan_out only in shift, which the scan modes time. Each chain ends in a
  # partition's lockup latch, which would leave half a period in the functional modes.
  set_false_path -to $scan_out_ports
}
