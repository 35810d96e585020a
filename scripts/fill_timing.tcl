# Worst slack of one level in every mode, without and with its metal fill, at one corner

set corner $::env(TIMING_CORNER)
switch -- $corner {
  slow {set check max}
  fast {set check min}
  default {error "fill_timing: no check is defined for corner $corner"}
}
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# Netlist and both sets of parasitics
source [file join [file dirname [info script]] read_levels.tcl]
read_levels_design fill_timing
set states {without with}
foreach state $states path [list $::env(SPEF_NO_FILL) $::env(SPEF_FILL)] {
  if {![file exists $path]} {
    error "fill_timing: no parasitics $path"
  }
  read_spef -name ${state}_fill $path
}

# Modes
# Every mode gets a scene for each set of parasitics, named so that no scene falls back on the
# first one's. The port budgets of a mode take their reference clock pin once, when its SDC is
# read, so both sets are timed against the same pin.
set ::clock_tree_built 1
set libraries $::env(LIB_FILES)
set modes $::env(TIMING_MODES)
foreach mode $modes {
  set_mode $mode
  foreach state $states {
    define_scene ${mode}_${state} -mode $mode -liberty $libraries -spef ${state}_fill
  }
  read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
}

# Annotation
# The annotation report reads the first scene only. Every scene's own wires are summed from its
# nets, so a scene without its parasitics, or with the other set's, shows.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set counts [regexp -all -inline -line {^Found ([0-9]+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
  error "fill_timing: the annotation report was not understood"
}
if {[lindex $counts 1] + [lindex $counts 3] > 0} {
  error "fill_timing: drivers without parasitics or with only some"
}

set nets [get_nets *]
foreach mode $modes {
  foreach state $states {
    set total 0.0
    set bare 0
    foreach net $nets {
      sta::redirect_string_begin
      report_net -scene ${mode}_${state} -digits 6 $net
      set text [sta::redirect_string_end]
      if {![regexp -line {^ Wire capacitance: ([-0-9.eE+]+)} $text -> cap]} {
        error "fill_timing: no wire capacitance for net [get_full_name $net] in ${mode}_${state}"
      }
      if {$cap > 0} {
        set total [expr {$total + $cap}]
      } else {
        incr bare
      }
    }
    set wires($mode,$state) $total
    set bare_nets($mode,$state) $bare
    puts [format "fill_timing: %s %s_fill wire capacitance %.3f pF, %d nets without wire" $mode $state $total $bare]
  }
  if {$wires($mode,with) <= $wires($mode,without) || $bare_nets($mode,with) != $bare_nets($mode,without)} {
    error "fill_timing: the scenes of $mode do not carry the two sets of parasitics"
  }
}

# Worst paths
foreach mode $modes {
  foreach state $states {
    set scene ${mode}_${state}
    set ends [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {$ends eq ""} {
      puts "FAIL $check_name $mode $corner ${state}_fill: no path is timed"
      error "fill_timing: nothing timed in $scene"
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set scene_worst [worst_slack -$check -scene $scene]
    if {abs($slack - $scene_worst) > 1e-4} {
      error "fill_timing: the worst path of $scene has slack $slack, the scene $scene_worst"
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "fill_timing: %s %s %s %s_fill slack %.4f ns from %s to %s" $mode $check_name $corner $state \
      $slack $start $end]
    report_checks -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {capacitance slew} -digits 4
  }
}
puts "fill_timing: passed"
