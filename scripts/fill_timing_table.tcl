# Table of the fill timing of every level, from its extraction and timing reports
#
# Usage: tclsh fill_timing_table.tcl TABLE "MODES" LEVEL_DIR...

lassign $argv table_file modes
set level_dirs [lrange $argv 2 end]
set checks {setup slow hold fast}
set states {without with}
set faults {}

proc fault {text} {
  lappend ::faults "FAIL fill_timing: $text"
}

proc read_report {path} {
  if {![file exists $path]} {
    fault "$path does not exist"
    return {}
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set rows {}
set notes {}
foreach dir $level_dirs {
  set level [file tail [file dirname $dir]]

  # Extraction
  set text [read_report [file join $dir extraction.txt]]
  if {![regexp -line {^fill_extraction: passed$} $text]} {
    fault "the extraction of $level did not pass"
  }
  if {![regexp -line {^fill_extraction: ([0-9]+) fill tiles} $text -> tiles]} {
    fault "no tile count of $level"
    set tiles ?
  }
  foreach {check corner} $checks {
    foreach state $states {
      if {![regexp -line "^fill_extraction: $corner $state fill \[0-9\]+ nets, (\[0-9.\]+) pF" $text -> cap($level,$corner,$state)]} {
        fault "no $state fill capacitance of $level at $corner"
      }
    }
    if {[info exists cap($level,$corner,without)] && [info exists cap($level,$corner,with)]} {
      set without $cap($level,$corner,without)
      set with $cap($level,$corner,with)
      lappend notes [format "%s at %s: total net capacitance %.3f pF without fill, %.3f pF with %s tiles (%+.2f%%)" \
        $level $corner $without $with $tiles [expr {100.0 * ($with - $without) / $without}]]
    }
  }

  # Timing, setup at the slow corner and hold at the fast one
  foreach {check corner} $checks {
    set text [read_report [file join $dir timing_$corner.txt]]
    if {![regexp -line {^fill_timing: passed$} $text]} {
      fault "the $corner timing of $level did not pass"
    }
    foreach mode $modes {
      foreach state $states {
        if {![regexp -line "^fill_timing: $mode ${state}_fill wire capacitance (\[0-9.\]+) pF" $text -> wires]} {
          fault "no $state fill wire capacitance of $level in $mode at $corner"
        } elseif {[info exists cap($level,$corner,$state)] && abs($wires - $cap($level,$corner,$state)) > 0.01} {
          fault "$level $mode at $corner was timed with $wires pF of wire $state fill, against $cap($level,$corner,$state) pF extracted"
        }
        set pattern "^fill_timing: $mode $check $corner ${state}_fill slack (\[-0-9.\]+) ns from (\\S+) to (\\S+)$"
        if {![regexp -line $pattern $text -> slack($state) start end($state)]} {
          fault "no $check slack of $level in $mode at $corner $state fill"
        }
      }
      if {[info exists slack(without)] && [info exists slack(with)]} {
        set moved [expr {$end(with) eq $end(without) ? "same" : $end(with)}]
        lappend rows [list $level $mode $check $corner $end(without) $slack(without) $slack(with) \
          [format %+.4f [expr {$slack(with) - $slack(without)}]] $moved]
      }
      unset -nocomplain slack end
    }
  }
}

set expected [expr {[llength $level_dirs] * [llength $modes] * [llength $checks] / 2}]
if {[llength $rows] != $expected && $faults eq ""} {
  fault "[llength $rows] rows, expected $expected"
}

# Table
set header {level mode check corner {worst path endpoint without fill} {without (ns)} {with (ns)} {change (ns)} \
  {endpoint with fill}}
set widths {}
for {set index 0} {$index < [llength $header] - 1} {incr index} {
  set width [string length [lindex $header $index]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $index]])}]
  }
  lappend widths $width
}
set lines {}
foreach row [linsert $rows 0 $header] {
  set cells {}
  for {set index 0} {$index < [llength $widths]} {incr index} {
    set align [expr {$index >= 5 ? "" : "-"}]
    lappend cells [format %${align}[lindex $widths $index]s [lindex $row $index]]
  }
  lappend cells [lindex $row end]
  lappend lines [join $cells "  "]
}

set stream [open $table_file w]
puts $stream "Worst slack without and with the metal fill of each level's own top cell, the fill tiles as one grounded net"
puts $stream ""
puts $stream [join $lines \n]
puts $stream ""
puts $stream [join $notes \n]
foreach line $faults {
  puts $stream $line
}
close $stream

puts [join $lines \n]
puts [join $notes \n]
if {$faults ne ""} {
  puts [join $faults \n]
  exit 1
}
puts "fill_timing: every level timed in [llength $modes] modes without and with fill"
