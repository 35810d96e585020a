# Test access port, on tck

set from_tck [at_mean_arrival tck]

set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$from_tck -max 20.0 $tap_in
set_input_delay {*}$from_tck -min 0 $tap_in

# TDO leaves on the falling edge of tck, as IEEE 1149.1 asks. In the scan modes the TAP only holds
# SCAN_CFG, with tck held or the TAP in Run-Test/Idle, so TDO is strobed there like every other
# output of those modes, at the scan ports' 16 ns.
if {$dfr_mode in {scan_shift scan_capture}} {
  set_output_delay {*}$from_tck -max 16.0 [get_ports tap_tdo]
} else {
  set_output_delay {*}$from_tck -max 20.0 [get_ports tap_tdo]
}
set_output_delay {*}$from_tck -min 0 [get_ports tap_tdo]

# TAP reset
set_input_delay {*}$from_tck -max 20.0 [get_ports trst_n]
set_input_delay {*}$from_tck -min 0 [get_ports trst_n]
