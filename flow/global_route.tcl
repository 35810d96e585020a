# Global route, then repair on the routed wires in every mode

source [file join $::env(FLOW_DIR) open.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
read_modes

# Route
# The router writes the congestion report only where gcells overflow, so any report left after
# the route and the repair is a fault.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion [file join $::env(REPORT_DIR) global_route.congestion]
file delete -force $congestion
global_route -verbose -congestion_report_file $congestion

# Repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_tie_fanout -separation $tie_separation
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

if {[file exists $congestion] && [file size $congestion]} {
  checks::fault "global route overflows, see $congestion"
}

estimate_parasitics -global_routing
checks::endpoints [file join $::env(REPORT_DIR) global_route.unconstrained]
checks::supplies {VDD VSS}
stage_report global_route
mode_report global_route
report_wire_length -summary -global_route > [file join $::env(REPORT_DIR) global_route.wires]
checks::finish global_route

write_db $::env(STAGE_OUTPUT)
