# Opens chain 2 of the partition's netlist at its 600th flop, whose scan input is left unconnected

source [file join $::env(SCRIPTS_DIR) scan_trace.tcl]
open_level
set block [ord::get_db_block]

lassign [trace_chain 2] elements passed fault
if {$fault ne ""} {
  error "cut_chain: the chain is broken already: $fault"
}
set name [lindex $elements 599 1]
foreach inst [$block getInsts] {
  if {[plain_name [$inst getName]] eq $name} break
}
[$inst findITerm SCD] disconnect
puts "cut chain 2 before $name"

write_verilog $::env(CASE_OUTPUT)
