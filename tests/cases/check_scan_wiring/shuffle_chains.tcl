# Restitches every chain of the routed partition in a random order of its own flops, and takes
# the wire off each net whose scan load moved, so the check estimates those nets

source [file join $::env(SCRIPTS_DIR) scan_trace.tcl]
open_level
set block [ord::get_db_block]

# Fixed seed, so the case is the same every run
expr {srand(20261224)}

set moved {}
for {set chain 0} {$chain < [chain_ports]} {incr chain} {
  lassign [trace_chain $chain] elements passed fault
  if {$fault ne ""} {
    error "shuffle_chains: $fault"
  }

  # Flops in shift order, each with the net that passes its bit on, up to the lockup latch
  set flops {}
  set inputs {}
  foreach element $elements {
    lassign $element kind name
    set inst [$block findInst $name]
    if {$kind eq "flop"} {
      lappend flops $inst
      lappend inputs [$inst findITerm SCD]
    } elseif {$kind eq "lockup"} {
      lappend inputs [$inst findITerm D]
      break
    } else {
      error "shuffle_chains: chain $chain holds a $kind"
    }
  }
  set head [[lindex $inputs 0] getNet]
  array unset passes
  foreach flop $flops input [lrange $inputs 1 end] {
    set passes($flop) [$input getNet]
  }
  foreach input $inputs {
    $input disconnect
  }

  # Random order
  for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
    set other [expr {int(rand() * ($index + 1))}]
    set swap [lindex $flops $index]
    lset flops $index [lindex $flops $other]
    lset flops $other $swap
  }

  set source $head
  foreach flop $flops {
    [$flop findITerm SCD] connect $source
    lappend moved $source
    set source $passes($flop)
  }
  [lindex $inputs end] connect $source
  lappend moved $source
}

set moved [lsort -unique $moved]
foreach net $moved {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "shuffled [chain_ports] chains, wire taken off [llength $moved] nets"

write_db $::env(CASE_OUTPUT)
