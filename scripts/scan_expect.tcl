# Per-chain expectations of the scan shift testbench, from a level's chain file
#
# Usage: tclsh scan_expect.tcl CHAIN_FILE OUTPUT [PARTITION_CHAIN_FILE]
#
# The output is a SystemVerilog include with each chain's length and the chain position of every
# read-data capture register (position 0 is the flop next to scan_in). A chain of the top is
# followed into the partition's chain that its partition record names.

lassign $argv chain_file output partition_file

proc fail {text} {
  puts stderr "scan_expect: $text"
  exit 1
}

# Chain file
# A chain's records are kept in file order, which is shift order.
proc read_chains {path} {
  if {![file readable $path]} {
    fail "no chain file $path"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream

  set design ""
  set lengths [dict create]
  set elements [dict create]
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields kind chain
    switch -- $kind {
      design {
        set design $chain
      }
      chain {
        dict set lengths $chain [lindex $fields 4]
      }
      segment {
      }
      flop {
        dict lappend elements $chain [list flop [string map {\\ {}} [lindex $fields 2]]]
      }
      lockup {
        dict lappend elements $chain [list lockup [lindex $fields 2]]
      }
      partition {
        if {![regexp {^scan_in\[([0-9]+)\]$} [lindex $fields 3] -> index]} {
          fail "$path: partition record without a scan input: $line"
        }
        dict lappend elements $chain [list partition [lindex $fields 2] $index [lindex $fields 5]]
      }
      default {
        fail "$path: unknown record: $line"
      }
    }
  }
  if {$design eq "" || [dict size $lengths] == 0} {
    fail "$path: no design or chain records"
  }
  return [list $design $lengths $elements]
}

lassign [read_chains $chain_file] design lengths elements
if {$partition_file ne ""} {
  lassign [read_chains $partition_file] partition_design partition_lengths partition_elements
}

# Flops of each chain in shift order
set flops [dict create]
dict for {chain length} $lengths {
  set names {}
  foreach element [dict get $elements $chain] {
    switch -- [lindex $element 0] {
      flop {
        lappend names [lindex $element 1]
      }
      partition {
        lassign $element kind instance index count
        if {$partition_file eq ""} {
          fail "chain $chain runs through $instance, but no partition chain file was given"
        }
        if {![dict exists $partition_elements $index]} {
          fail "chain $chain: the partition has no chain $index"
        }
        set inner {}
        foreach inner_element [dict get $partition_elements $index] {
          if {[lindex $inner_element 0] eq "flop"} {
            lappend inner "$instance.[lindex $inner_element 1]"
          }
        }
        if {[llength $inner] != $count} {
          fail "chain $chain: $instance chain $index has [llength $inner] flops in its file, $count in the top's"
        }
        lappend names {*}$inner
      }
    }
  }
  if {[llength $names] != $length} {
    fail "chain $chain: [llength $names] flop records for a stated length of $length"
  }
  dict set flops $chain $names
}

set chains [lsort -integer [dict keys $lengths]]
for {set index 0} {$index < [llength $chains]} {incr index} {
  if {[lindex $chains $index] != $index} {
    fail "chains are not numbered 0 to [expr {[llength $chains] - 1}]"
  }
}

# Read-data capture registers
set capture_chain {}
set capture_position {}
set capture_name {}
foreach chain $chains {
  set position 0
  foreach name [dict get $flops $chain] {
    if {[string match {*u_collar.read_data\[*} $name]} {
      lappend capture_chain $chain
      lappend capture_position $position
      lappend capture_name "\"$name\""
    }
    incr position
  }
}
if {[llength $capture_chain] == 0} {
  fail "no read-data capture register on any chain"
}

# Include
set lengths_list [lmap chain $chains {dict get $lengths $chain}]
set stream [open $output w]
puts $stream "// Scan chains of $design, from [file tail $chain_file]"
puts $stream "localparam int SCAN_CHAINS = [llength $chains];"
puts $stream "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '{[join $lengths_list {, }]};"
puts $stream "localparam int SCAN_LONGEST = [tcl::mathfunc::max {*}$lengths_list];"
puts $stream "localparam int CAPTURE_FLOPS = [llength $capture_chain];"
puts $stream "localparam int CAPTURE_CHAIN \[CAPTURE_FLOPS\] = '{[join $capture_chain {, }]};"
puts $stream "localparam int CAPTURE_POSITION \[CAPTURE_FLOPS\] = '{[join $capture_position {, }]};"
puts $stream "localparam string CAPTURE_NAME \[CAPTURE_FLOPS\] = '{[join $capture_name {, }]};"
close $stream

puts "scan_expect: $design, [llength $chains] chains of [join $lengths_list { }] flops, [llength $capture_chain] read-data registers"
