# Port slacks of a level's timing view against its flat timing, at one corner

lassign $argv view_file flat_file corner tolerance_ns

proc read_slacks {path} {
  if {![file exists $path]} {
    error "compare_port_timing: no report $path"
  }
  set channel [open $path]
  set slacks {}
  set closed 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^port (\S+) (input|output) (\S+) setup (\S+) hold (\S+)$} $line -> port direction at setup hold]} {
      dict set slacks $port [list $direction $setup $hold]
    } elseif {[regexp {^port_timing: [0-9]+ ports} $line]} {
      set closed 1
    }
  }
  close $channel
  if {!$closed || ![dict size $slacks]} {
    error "compare_port_timing: $path did not finish"
  }
  return $slacks
}

set view [read_slacks $view_file]
set flat [read_slacks $flat_file]

set failures 0
foreach check {setup hold} index {1 2} {
  set worst_low 0.0
  set worst_high 0.0
  set compared 0
  foreach port [lsort [dict keys $flat]] {
    if {![dict exists $view $port]} {
      puts "FAIL $check $corner $port: not in the view"
      incr failures
      continue
    }
    set direction [lindex [dict get $flat $port] 0]
    set flat_slack [lindex [dict get $flat $port] $index]
    set view_slack [lindex [dict get $view $port] $index]
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      if {$flat_slack ne $view_slack} {
        puts "FAIL $check $corner $port: flat slack $flat_slack, view slack $view_slack"
        incr failures
      }
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    set worst_low [expr {min($worst_low, $difference)}]
    set worst_high [expr {max($worst_high, $difference)}]
    incr compared
    if {abs($difference) > $tolerance_ns} {
      puts [format "FAIL %s %s %s %s: view slack %.4f ns, flat %.4f ns, difference %+.4f ns" \
        $check $corner $direction $port $view_slack $flat_slack $difference]
      incr failures
    }
  }
  foreach port [dict keys $view] {
    if {![dict exists $flat $port]} {
      puts "FAIL $check $corner $port: in the view only"
      incr failures
    }
  }
  puts [format "%s %s %s: %d ports, view minus flat from %+.4f to %+.4f ns, tolerance %.3f ns" \
    [expr {$failures ? "FAIL" : "PASS"}] $check $corner $compared $worst_low $worst_high $tolerance_ns]
}

if {$failures} {
  puts "compare_port_timing: $failures differences beyond the tolerance"
  exit 1
}
puts "view_timing: passed at the $corner corner"
