# Opens the checkpoint that a stage starts from, with its libraries and constraints

# Corners
# Stages from the clock tree on time hold at the fast corner beside setup at the slow one.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $::env(STAGE_INPUT)
}

source [file join $::env(FLOW_DIR) checks.tcl]
source $::env(TOOL_HOOKS)
source [file join $::env(FLOW_DIR) report.tcl]
source [file join $::env(LEVEL_DIR) settings.tcl]

proc read_constraints {} {
  checks::watch_queries
  read_sdc $::env(SDC_FILE)
  checks::unwatch_queries
  checks::finish constraints
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints
source $::env(LAYER_RC)

set_dont_use $dont_use_cells
if {[[ord::get_db_block] getRows] ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
