# Top netlist in which one flop has lost its reset: its RESET_B is tied high
#
# Usage: tclsh drop_reset.tcl NETLIST INSTANCE OUTPUT

lassign $argv netlist instance output

set stream [open $netlist]
set text [read $stream]
close $stream

set escaped [string map {\[ {\[} \] {\]} . {\.} $ {\$}} $instance]
if {![regexp -indices "\\\\$escaped \\s*\\(\[^;\]*\\.RESET_B\\((\[^)\]*)\\)" $text -> net]} {
  puts stderr "drop_reset: no reset pin on $instance"
  exit 1
}
set old [string range $text {*}$net]
set text [string replace $text {*}$net "1'b1"]

set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "drop_reset: RESET_B of $instance tied high, was [string trim $old]"
