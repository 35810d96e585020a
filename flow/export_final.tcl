# DEF and netlist of the finished level, for sign-off and the level above

read_db $::env(STAGE_INPUT)
write_def $::env(DEF_FILE)

# The netlist leaves out the fill cells, which have no function.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(NETLIST_FILE)
