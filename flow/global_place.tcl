# Global placement with design repair

source [file join $::env(FLOW_DIR) open.tcl]

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

estimate_parasitics -placement
repair_design
global_connect

checks::endpoints [file join $::env(REPORT_DIR) global_place.unconstrained] 1
checks::macros
checks::supplies {VDD VSS} 1
stage_report global_place
checks::finish global_place

write_db $::env(STAGE_OUTPUT)
