# Synthesis of one level, run by make through tools/flow.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The slow corner's cells come first, since the first library sets the units, and the SRAM's last.
# Scan flops are left to the swap after the floorplan, and clock gates only stay where the RTL
# instantiates them.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)
flow_source $::env(LAYER_RC)

# Registers
# Registers keep their names, polarity and their constant or equal twins, so that the RTL
# check of sign-off can pair every register of the netlist with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set_reset_inputs $::env(RESETS)
read_rtl -top $top {*}$::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates that are always open in some build must stay too.
set gates [get_cells -hierarchical -quiet $::env(CLOCK_GATE_CELLS)]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
