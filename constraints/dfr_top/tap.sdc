# Test access port, on tck

set from_tck [at_mean_arrival tck]

set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$from_tck -max 20.0 $tap_in
set_input_delay {*}$from_tck -min 0 $tap_in
set_output_delay {*}$from_tck -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$from_tck -min 0 [get_ports tap_tdo]

# TAP reset
set_input_delay {*}$from_tck -max 20.0 [get_ports trst_n]
set_input_delay {*}$from_tck -min 0 [get_ports trst_n]
