# Layout steps that use the layout tool's own commands or options, sourced by flow/open.tcl

# Extracted wires straight into the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Setup and hold repair on extracted wires, with the changed nets routed again
proc repair_after_route {hold_margin rules drc_report} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}

# Rule check of the present routes, without routing
proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}
