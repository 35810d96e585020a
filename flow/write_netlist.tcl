# Netlist of a checkpoint, and a copy for the equivalence check

read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST_FILE)

# Outputs that the RTL ties off and the flow drives (the scan chains) are taken off the copy,
# because the check holds the test inputs low and compares the functional ports alone.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port ni $::env(UNCHECKED_PORTS)} continue
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
  incr removed
}
if {[llength $::env(UNCHECKED_PORTS)] && !$removed} {
  error "write_netlist: no port named $::env(UNCHECKED_PORTS)"
}
puts "write_netlist: $removed ports left out of the check's copy"
write_verilog $::env(CHECK_NETLIST_FILE)
