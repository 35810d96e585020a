# Partition netlist whose chain 2 passes by its 600th flop: the 601st flop takes its scan input
# from the net that fed the 600th, so the chain is one flop shorter than its file says
#
# Usage: tclsh skip_flop.tcl NETLIST CHAIN_FILE OUTPUT

lassign $argv netlist chain_file output
set chain 2
set skipped 599

set stream [open $chain_file]
set flops {}
foreach line [split [read $stream] "\n"] {
  if {[regexp "^flop $chain (\\S+)" $line -> name]} {
    lappend flops [string map {\\ {}} $name]
  }
}
close $stream

set stream [open $netlist]
set text [read $stream]
close $stream

# Scan input net of a flop, found by its instance name as the netlist writes it
proc scan_input {text name} {
  set escaped [string map {\[ {\[} \] {\]} . {\.} $ {\$}} $name]
  if {![regexp -indices "\\\\$escaped \\s*\\(\[^;\]*?\\.SCD\\((\[^)\]*)\\)" $text -> net]} {
    puts stderr "skip_flop: no scan input of $name"
    exit 1
  }
  return $net
}

set bypassed [scan_input $text [lindex $flops $skipped]]
set next [scan_input $text [lindex $flops [expr {$skipped + 1}]]]
set source [string range $text {*}$bypassed]
set text [string replace $text {*}$next $source]

set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "skip_flop: [lindex $flops [expr {$skipped + 1}]] now takes its scan input from [string trim $source], passing by [lindex $flops $skipped]"
