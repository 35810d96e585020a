# Clock tree, then setup and hold repair against the propagated clocks in every mode

source [file join $::env(FLOW_DIR) open.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. The pins sit at the top of
# the spine, which holds no cells, so the buffers settle at its foot next to the boundary flops.
buffer_ports -inputs -outputs
detailed_placement

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_modes

# Repair
estimate_parasitics -placement

# Each tie cell keeps a single load next to it. A shared tie left a constant net of 730 um,
# which sign-off found only partly annotated.
repair_tie_fanout -separation $tie_separation
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect

estimate_parasitics -placement
checks::endpoints [file join $::env(REPORT_DIR) clock_tree.unconstrained]
checks::supplies {VDD VSS}
stage_report clock_tree
mode_report clock_tree
report_clock_skew > [file join $::env(REPORT_DIR) clock_tree.skew]
report_worst_slack -min -digits 3 >> [file join $::env(REPORT_DIR) clock_tree.rpt]
checks::finish clock_tree

write_db $::env(STAGE_OUTPUT)
