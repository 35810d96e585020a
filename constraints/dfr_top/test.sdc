# Scan controls

# scan_mode is the update bit of the TAP's SCAN_CFG register. It is held at 1 on that flop's
# output in the scan modes and at 0 otherwise, where SCAN_CFG stays cleared.
set scan_mode_pin [get_pins -hierarchical u_tap.scan_mode*/Q]
if {$dfr_mode in {scan_shift scan_capture}} {
  set_case_analysis 1 $scan_mode_pin
} else {
  set_case_analysis 0 $scan_mode_pin
}

# scan_en stays free in func, so the flow times and repairs shift and capture paths together.
if {$dfr_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$dfr_mode in {scan_capture mbist}} {
  set_case_analysis 0 [get_ports scan_en]
}
