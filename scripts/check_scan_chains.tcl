# Scan chains of a level: the chain file against the netlist, their count and their balance

# Targets
# Each partition carries four of the sixteen chains of the top.
set chain_targets {dfr_top 16 dfr_carrier 4}
set chain_balance 1.05

source [file join [file dirname [info script]] scan_trace.tcl]
open_level
set block [ord::get_db_block]
set design $::env(DESIGN_TOP)
set failures 0

proc result {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr ::failures
  }
}

# Chain file
# Every line is a comment or a record of a known kind, or the check stops.
proc read_chain_file {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set records {design "" chains {} partitions {}}
  set elements {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set fields [split [string trim $line] " "]
    set kind [lindex $fields 0]
    set ok 1
    switch -- $kind {
      design {
        set ok [expr {[llength $fields] == 2}]
        dict set records design [lindex $fields 1]
      }
      chain {
        set ok [expr {[llength $fields] == 5 && [string is integer -strict [lindex $fields 1]] && [string is integer -strict [lindex $fields 4]]}]
        dict set records chains [lindex $fields 1] [lrange $fields 2 4]
      }
      segment {
        set ok [expr {[llength $fields] == 4}]
      }
      flop - lockup {
        set ok [expr {[llength $fields] >= 3}]
        dict lappend elements [lindex $fields 1] [list $kind [plain_name [lindex $fields 2]]]
      }
      partition {
        set ok [expr {[llength $fields] == 6 && [regexp {^scan_in\[([0-9]+)\]$} [lindex $fields 3] -> index]}]
        if {$ok} {
          dict lappend elements [lindex $fields 1] [list partition [lindex $fields 2] $index]
          dict set records partitions [lindex $fields 1] [list [lindex $fields 2] $index [lindex $fields 5]]
        }
      }
      default {
        set ok 0
      }
    }
    if {!$ok} {
      error "check_scan_chains: $path line $number not understood: $line"
    }
  }
  if {[dict get $records design] eq ""} {
    error "check_scan_chains: $path names no design"
  }
  dict set records elements $elements
  return $records
}

set file [read_chain_file $::env(CHAIN_FILE)]
if {[dict get $file design] ne $design} {
  error "check_scan_chains: $::env(CHAIN_FILE) holds the chains of [dict get $file design], not of $design"
}

# Partitions' chain lengths, from their own chain files
array set partition_length {}
if {[info exists ::env(PARTITION_SCAN_CHAINS)]} {
  foreach path $::env(PARTITION_SCAN_CHAINS) {
    set records [read_chain_file $path]
    dict for {index record} [dict get $records chains] {
      set partition_length([dict get $records design],$index) [lindex $record 2]
    }
  }
}

# Trace
set count [chain_ports]
set failures_before 0
set lengths {}
set on_chain {}
set traced_total 0
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [trace_chain $chain] elements passed fault
  set flops 0
  set inside 0
  set partition_text ""
  foreach element $elements {
    lassign $element kind name pin
    switch -- $kind {
      flop {
        incr flops
        lappend on_chain $name
      }
      partition {
        set master [[[$block findInst $name] getMaster] getName]
        if {![info exists partition_length($master,$pin)]} {
          result partition_chain_$chain 0 "$name chain $pin: no chain file of $master gives its length"
          continue
        }
        incr inside $partition_length($master,$pin)
        append partition_text " + $partition_length($master,$pin) in $name chain $pin"
      }
    }
  }
  set length [expr {$flops + $inside}]
  lappend lengths $length
  puts "chain $chain: $length flops ($flops here$partition_text), [llength $elements] elements"

  # The file's records of this chain, in shift order, end at its scan_out port.
  set claimed [expr {[dict exists $file elements $chain] ? [dict get $file elements $chain] : {}}]
  if {[dict exists $file chains $chain]} {
    lappend claimed [list port [lindex [dict get $file chains $chain] 1]]
  }
  if {$fault ne ""} {
    result trace_$chain 0 $fault
  }
  set mismatch -1
  for {set index 0} {$index < max([llength $claimed], [llength $elements])} {incr index} {
    if {[lindex $claimed $index] ne [lindex $elements $index]} {
      set mismatch $index
      break
    }
  }
  if {$mismatch >= 0} {
    set wanted [expr {$mismatch < [llength $claimed] ? [lindex $claimed $mismatch] : "the end of the chain"}]
    set found [expr {$mismatch < [llength $elements] ? [lindex $elements $mismatch] : "the end of the trace"}]
    result file_chain_$chain 0 "element $mismatch is '$found' in the netlist, '$wanted' in the chain file"
  }
  if {![dict exists $file chains $chain]} {
    result file_chain_$chain 0 "the chain file has no chain $chain"
  } elseif {[lindex [dict get $file chains $chain] 2] != $length} {
    result file_length_$chain 0 "the chain file gives [lindex [dict get $file chains $chain] 2] flops, the netlist $length"
  }
  if {[dict exists $file partitions $chain]} {
    lassign [dict get $file partitions $chain] name pin claimed_length
    set master [expr {[$block findInst $name] eq "NULL" ? "" : [[[$block findInst $name] getMaster] getName]}]
    if {[info exists partition_length($master,$pin)] && $partition_length($master,$pin) != $claimed_length} {
      result partition_length_$chain 0 "the chain file counts $claimed_length flops in $name chain $pin, whose own chain file counts $partition_length($master,$pin)"
    }
  }
}
dict for {chain record} [dict get $file chains] {
  if {$chain >= $count} {
    result file_chain_$chain 0 "the chain file claims chain $chain, which the netlist has no scan_in port for"
  }
}

if {$failures == $failures_before} {
  result chain_file 1 "the netlist connects every chain as the chain file lists it"
}

# Results
set target [expr {[dict exists $chain_targets $design] ? [dict get $chain_targets $design] : -1}]
result chain_count [expr {$count == $target}] "$count chains, target $target"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitched [llength [lsort -unique $on_chain]]
result flops_on_chains [expr {$stitched == $scan_flops && [llength $on_chain] == $scan_flops}] \
  "[llength $on_chain] flops traced on chains, $stitched of them distinct, of $scan_flops scan flops"

if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set ratio [expr {double($longest) / $shortest}]
  result chains_balanced [expr {$ratio <= $chain_balance}] \
    [format "longest %d, shortest %d flops, ratio %.3f, limit %.2f" $longest $shortest $ratio $chain_balance]
} else {
  result chains_balanced 0 "no chain with flops to compare"
}

if {$failures} {
  error "check_scan_chains: $failures failed"
}
puts "check_scan_chains: passed"
