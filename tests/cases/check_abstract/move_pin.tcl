# The abstract with dec0_valid moved 5 um north along the notch edge

lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel
set start [string first "  PIN dec0_valid\n" $text]
set end [string first "  END dec0_valid\n" $text $start]
if {$start < 0 || $end < 0} {
  error "move_pin: no pin dec0_valid in $input"
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin line x0 y0 x1 y1]} {
  error "move_pin: dec0_valid has no shape"
}
set moved [format "RECT  %g %g %g %g ;" $x0 [expr {$y0 + 5}] $x1 [expr {$y1 + 5}]]
set pin [string map [list $line $moved] $pin]
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $end $pin]
close $channel
puts "move_pin: dec0_valid $line -> $moved"
