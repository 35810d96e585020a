# Fill cells in the gaps of the rows

source [file join $::env(FLOW_DIR) open.tcl]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The fill cells carry only their rails, so the routes must stay as clean as before.
set drc_report [file join $::env(REPORT_DIR) fill.drc]
check_routes $drc_report
lassign [checks::route_violations $drc_report] violations notch_markers
if {$violations} {
  checks::fault "$violations routing violations after fill, see $drc_report"
}

checks::supplies {VDD VSS}
checks::finish fill

write_db $::env(STAGE_OUTPUT)
