# Scan chains traced through a level's netlist, shared by the scan checks

# Level
# A netlist is linked against the kit's LEF and the macros' abstracts, a checkpoint is read as it
# is. Either way the level's settings give the lockup latch.
proc open_level {} {
  if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $::env(STAGE_INPUT)
  }
  uplevel #0 [list source [file join $::env(LEVEL_DIR) settings.tcl]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc input_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

proc output_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

# A buffer or inverter that repair put on a net: one input, one output, no clock
proc repeater {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"
    && [llength [input_pins $inst]] == 1 && [llength [output_pins $inst]] == 1}]
}

# Scan input that a load pin stands for, or "" for a functional load
proc scan_entry {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD" && [$inst findITerm SCD] ne "NULL"} {
    return [list flop $inst]
  }
  if {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_cell} {
    return [list lockup $inst]
  }
  if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
    return [list partition $inst $index]
  }
  return ""
}

# Scan inputs that a net reaches, through any repeaters. It returns those inputs and each net
# passed with a flag that tells whether the net feeds nothing but the chain. A repeater's input
# net counts as scan wire only when its output net does.
proc scan_fanout {net {depth 0}} {
  if {$depth > 50} {
    error "scan_fanout: more than 50 repeaters in a row after [$net getName]"
  }
  set entries {}
  set nets {}
  set only_scan 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} continue
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend entries [list port $bterm $index]
    } else {
      set only_scan 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set entry [scan_entry $iterm]
    if {$entry ne ""} {
      lappend entries $entry
    } elseif {[repeater [$iterm getInst]]} {
      lassign [scan_fanout [[lindex [output_pins [$iterm getInst]] 0] getNet] [expr {$depth + 1}]] more passed only
      lappend entries {*}$more
      lappend nets {*}$passed
      set only_scan [expr {$only_scan && $only}]
    } else {
      set only_scan 0
    }
  }
  return [list $entries [linsert $nets 0 [list $net $only_scan]] $only_scan]
}

# Chain from the port scan_in[k]: a list of elements (flop NAME, lockup NAME, partition INST
# INDEX, port NAME), and every net passed with its flag from scan_fanout.
# A fork, a dead end or a loop ends the trace with a fault.
proc trace_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {} "no net on scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set elements {}
  set passed {}
  set seen {}
  while {1} {
    lassign [scan_fanout $net] entries nets
    lappend passed {*}$nets
    if {[llength $entries] != 1} {
      set where [expr {[llength $elements] ? "after [lindex $elements end 1]" : "at scan_in\[$index\]"}]
      set problem [expr {[llength $entries] ? "forks into [llength $entries] scan inputs" : "reaches no scan input"}]
      return [list $elements $passed "chain $index $problem $where"]
    }
    lassign [lindex $entries 0] kind object pin
    switch -- $kind {
      port {
        lappend elements [list port [$object getName]]
        return [list $elements $passed ""]
      }
      partition {
        lappend elements [list partition [$object getName] $pin]
        set exit [$object findITerm "scan_out\[$pin\]"]
        set net [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
      }
      default {
        lappend elements [list $kind [plain_name [$object getName]]]
        set output [$object findITerm Q]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
    }
    if {$net eq "NULL"} {
      return [list $elements $passed "chain $index stops at [lrange [lindex $elements end] 1 end], whose scan output is open"]
    }
    if {$net in $seen} {
      return [list $elements $passed "chain $index loops back at [lrange [lindex $elements end] 1 end]"]
    }
    lappend seen $net
  }
}

proc chain_ports {} {
  set count 0
  while {[$::block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}
