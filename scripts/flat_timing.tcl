# Timing across the hierarchy in one mode at one corner, from every level's netlist and parasitics

set corner $::env(TIMING_CORNER)
switch -- $corner {
  slow {set check max}
  fast {set check min}
  default {error "flat_timing: no check is defined for corner $corner"}
}
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# Netlists and parasitics
source [file join [file dirname [info script]] read_levels.tcl]
read_levels_design flat_timing
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set counts [regexp -all -inline -line {^Found ([0-9]+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
  error "flat_timing: the annotation report was not understood"
}
set unannotated [expr {[lindex $counts 1] + [lindex $counts 3]}]
if {$unannotated > 0} {
  error "flat_timing: $unannotated drivers have no parasitics or only some"
}

# Mode
# One mode a session: parasitics read without a name serve only the session's first scene, so
# a mode on a scene of its own would be timed without wires.
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_sdc [file join $::env(SDC_DIR) $mode.sdc]

set slack [sta::worst_slack_cmd $check]
if {$slack > 1e3} {
  puts "FAIL $check_name $mode $corner: no path is timed"
  error "flat_timing: nothing timed"
}
set ok [expr {$slack >= 0}]
puts [format "%s %s %s %s: worst slack %.3f ns, total negative %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] \
  $check_name $mode $corner [expr {1e9 * $slack}] [expr {1e9 * [sta::total_negative_slack_cmd $check]}]]
if {!$ok} {
  report_checks -path_delay $check -format end -group_path_count 5
  error "flat_timing: $mode fails $check_name at the $corner corner"
}
puts "flat_timing: passed"
