# Scan wire of the whole block, from the two levels' reports, each partition instance counted
#
# Usage: tclsh check_scan_wiring_block.tcl PARTITION_REPORT TOP_REPORT

set limit_percent 4.0

lassign $argv partition_report top_report

proc fail {text} {
  puts "FAIL scan_wiring_block input: $text"
  exit 1
}

# Figures of one level: the last scan_wiring line of its report
proc read_level {path level} {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set found ""
  foreach line $lines {
    if {[string match "scan_wiring level=*" $line]} {
      set found $line
    }
  }
  if {$found eq ""} {
    fail "$path holds no scan_wiring line"
  }
  set figures {}
  foreach field [lrange $found 1 end] {
    if {![regexp {^([a-z_]+)=(\S+)$} $field -> key value]} {
      fail "$path: unreadable field '$field'"
    }
    dict set figures $key $value
  }
  foreach key {level scan_wire_um signal_wire_um links routed_links steiner_links partitions} {
    if {![dict exists $figures $key]} {
      fail "$path: no $key"
    }
  }
  foreach key {scan_wire_um signal_wire_um links routed_links steiner_links} {
    if {![string is double -strict [dict get $figures $key]] || [dict get $figures $key] < 0} {
      fail "$path: $key is [dict get $figures $key]"
    }
  }
  if {[dict get $figures level] ne $level} {
    fail "$path measures [dict get $figures level], not $level"
  }
  if {[dict get $figures signal_wire_um] <= 0} {
    fail "$path has no signal wire"
  }
  return $figures
}

set partition [read_level $partition_report dfr_carrier]
set top [read_level $top_report dfr_top]
set instances [dict get $top partitions]
if {![string is integer -strict $instances] || $instances < 1} {
  fail "$top_report counts '$instances' partitions"
}

set scan [expr {$instances * [dict get $partition scan_wire_um] + [dict get $top scan_wire_um]}]
set signal [expr {$instances * [dict get $partition signal_wire_um] + [dict get $top signal_wire_um]}]
foreach {name figures weight} [list dfr_carrier $partition $instances dfr_top $top 1] {
  set level_scan [expr {$weight * [dict get $figures scan_wire_um]}]
  set level_signal [expr {$weight * [dict get $figures signal_wire_um]}]
  puts [format "%-12s x%d  scan %9.0f um of %10.0f um signal wire (%.2f%% of its own), %.1f%% of the block's scan wire, links %d routed and %d estimated" \
    $name $weight $level_scan $level_signal [expr {100.0 * $level_scan / $level_signal}] [expr {100.0 * $level_scan / $scan}] \
    [dict get $figures routed_links] [dict get $figures steiner_links]]
}
set percent [expr {100.0 * $scan / $signal}]
puts [format "scan_wiring_block scan_wire_um=%.1f signal_wire_um=%.1f percent=%.3f" $scan $signal $percent]
if {$percent < $limit_percent} {
  puts [format "PASS scan_wiring_block: %.2f%% of the block's signal wire, limit %.0f%%" $percent $limit_percent]
  puts "check_scan_wiring_block: passed"
} else {
  puts [format "FAIL scan_wiring_block: %.2f%% of the block's signal wire, limit %.0f%%" $percent $limit_percent]
  exit 1
}
