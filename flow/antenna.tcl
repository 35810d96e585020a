# Antenna repair on the global routes

source [file join $::env(FLOW_DIR) open.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
read_modes

# Diodes that move their neighbours take those nets off their guides, so the repair runs in an
# incremental session that routes the moved nets again.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# Nets that are left here, such as the long spine wires into the port buffers, are cured with
# metal bridges by the detailed router, and the detailed route stage checks the result.
set report [file join $::env(REPORT_DIR) antenna.txt]
set left [check_antennas -report_file $report]
puts "antenna: $left nets left to the detailed router"

estimate_parasitics -global_routing
checks::endpoints [file join $::env(REPORT_DIR) antenna.unconstrained]
checks::supplies {VDD VSS}
stage_report antenna
mode_report antenna
checks::finish antenna

write_db $::env(STAGE_OUTPUT)
