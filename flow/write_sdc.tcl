# Constraints of one mode as a file of plain SDC, with the budgets resolved on the routed level

source [file join $::env(FLOW_DIR) open.tcl]
write_sdc $::env(SDC_OUTPUT)
