# SPICE netlist of the finished level, for the level above: the top's LVS compares the
# partition's layout with it. Fill cells hold no devices and stay out, as in the Verilog netlist.
# Each macro of CDL_BLACK_BOXES (the kit's SRAM) is defined by its pins alone, taken from its own
# netlist in CDL_MASTERS: its layout is the kit's, which LVS compares at its pins, as in the
# partition's own run.

read_db $::env(STAGE_INPUT)
write_cdl -masters $::env(CDL_MASTERS) $::env(CDL_FILE)

set output [open $::env(CDL_FILE) a]
foreach name $::env(CDL_BLACK_BOXES) {
  set header {}
  foreach path $::env(CDL_MASTERS) {
    set input [open $path]
    set lines [split [read $input] "\n"]
    close $input
    set start [lsearch -regexp -nocase $lines "^\\.SUBCKT\\s+[string map {. \\.} $name]\\s"]
    if {$start < 0} continue
    lappend header [lindex $lines $start]
    foreach line [lrange $lines [expr {$start + 1}] end] {
      if {![string match "+*" $line]} break
      lappend header $line
    }
    break
  }
  if {![llength $header]} {
    error "write_cdl: no subcircuit $name in $::env(CDL_MASTERS)"
  }
  puts $output "\n* $name: its pins alone (black box)"
  puts $output [join $header "\n"]
  puts $output ".ENDS"
  puts "write_cdl: $name defined by its pins"
}
close $output
