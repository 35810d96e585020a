# Power of the whole block from simulated switching activity
# Both levels' final netlists are read as one design, each with its extracted parasitics at the
# typical corner (the partition's file once for each instance), under the functional constraints.
# The activity of every net comes from a VCD file of a netlist simulation of the testbench, and
# the script fails unless the file gives every pin its activity. The result is an estimate of our
# own, not a sign-off figure.

foreach name {LIB_FILES NETLISTS SPEF_FILES SDC_FILE VCD_FILE VCD_SCOPE DESIGN_TOP RESULT} {
  if {![info exists ::env($name)]} {
    error "activity_power: $name is not set"
  }
}
foreach path [list $::env(SDC_FILE) $::env(VCD_FILE)] {
  if {![file exists $path]} {
    error "activity_power: no file $path"
  }
}

source [file join [file dirname [info script]] read_levels.tcl]
read_levels_design activity_power

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)

# Activity coverage: the VCD file must set the activity of every pin
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
# The report has a line for each source that set some pins, and one for the pins left without.
if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
  error "activity_power: the activity annotation report was not understood"
}
if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> from_vcd]} {
  set from_vcd 0
}
if {$from_vcd == 0 || $unannotated > 0} {
  puts "FAIL activity_power: $from_vcd pins take their activity from the VCD file and $unannotated have none"
  error "activity_power: the VCD file does not cover the design"
}

sta::redirect_string_begin
report_power -digits 5
set text [sta::redirect_string_end]
puts $text

# Totals by group and the whole, in watts: internal, switching, leakage, total
set rows {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^${group}\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "activity_power: no $group row in the power report"
  }
  lappend rows $group $internal $switching $leakage $total
}
set channel [open $::env(RESULT) w]
puts $channel "group,internal_w,switching_w,leakage_w,total_w"
foreach {group internal switching leakage total} $rows {
  puts $channel "$group,$internal,$switching,$leakage,$total"
}
close $channel
puts [format "activity_power: total %.3f mW" [expr {1e3 * [lindex $rows end]}]]
