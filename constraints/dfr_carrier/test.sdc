# Scan controls and reset

# The top holds scan_mode low outside the scan modes, since SCAN_CFG is cleared for normal operation.
if {$dfr_mode in {scan_shift scan_capture}} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
}

# scan_en stays free in func, so the flow times and repairs shift and capture paths together.
if {$dfr_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$dfr_mode in {scan_capture mbist}} {
  set_case_analysis 0 [get_ports scan_en]
}
