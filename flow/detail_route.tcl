# Detailed route, then timing on extracted wires in every mode

source [file join $::env(FLOW_DIR) open.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
read_modes

set drc_report [file join $::env(REPORT_DIR) detail_route.drc]
detailed_route -output_drc $drc_report -verbose 1

# Hold repair on extracted wires
# The routed wires cost the SRAM inputs about 40 ps of hold at the fast corner against the
# global routes, so hold is repaired again to the full margin and the changed nets rerouted.
repair_after_route $hold_margin $::env(EXTRACTION_RULES) $drc_report

check_routes $drc_report
lassign [checks::route_violations $drc_report] violations notch_markers
if {$violations} {
  checks::fault "$violations routing violations left, see $drc_report"
}
if {$notch_markers} {
  puts "detail_route: $notch_markers markers of ports on the die's notch left out"
}

set antenna_report [file join $::env(REPORT_DIR) detail_route.antenna]
if {[check_antennas -report_file $antenna_report]} {
  checks::fault "antenna violations left, see $antenna_report"
}

# Timing
extract_for_timing $::env(EXTRACTION_RULES)
checks::endpoints [file join $::env(REPORT_DIR) detail_route.unconstrained]
checks::supplies {VDD VSS}
stage_report detail_route
mode_report detail_route
report_wire_length -summary -detailed_route > [file join $::env(REPORT_DIR) detail_route.wires]
checks::finish detail_route

write_db $::env(STAGE_OUTPUT)
