# Detailed placement

source [file join $::env(FLOW_DIR) open.tcl]

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
checks::endpoints [file join $::env(REPORT_DIR) detail_place.unconstrained]
checks::macros
checks::supplies {VDD VSS}
stage_report detail_place
checks::finish detail_place

write_db $::env(STAGE_OUTPUT)
