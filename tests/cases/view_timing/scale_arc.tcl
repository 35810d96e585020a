# The timing view with the rising clock-to-output delay of dec0_valid 3% longer

lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel
set start [string first {pin("dec0_valid")} $text]
set end [string first {cell_fall} $text $start]
if {$start < 0 || $end < 0} {
  error "scale_arc: no arc of dec0_valid in $input"
}
set arc [string range $text $start $end]
if {![regexp {cell_rise\([^)]*\) \{\s*values\(([^;]*)\);} $arc -> values]} {
  error "scale_arc: dec0_valid has no cell_rise table"
}
set scaled [regsub -all {[0-9]+\.[0-9]+} $values {[format %.5f [expr {\0 * 1.03}]]}]
set arc [string map [list $values [subst $scaled]] $arc]
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $end $arc]
close $channel
puts "scale_arc: cell_rise of dec0_valid scaled by 1.03"
