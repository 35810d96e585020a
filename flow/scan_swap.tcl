# Scan swap: every flop becomes its scan twin, with the scan enable joined

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin $scan_cells

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

# Port that a clock net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set cell [driver $net]
    if {$cell eq ""} break
    set inputs [signal_inputs $cell]
    if {[$cell findITerm CLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# Scan configuration
# The register behind the partitions' scan_mode pins holds the scan configuration. Its clock
# (the TAP's) is not pulsed in the scan modes, so the flops of that clock stay off the chains.
set held_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm scan_mode]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set source [driver [$pin getNet]]
  while {$source ne "" && [$source findITerm CLK] eq "NULL" && [llength [signal_inputs $source]] == 1} {
    set source [driver [[lindex [signal_inputs $source] 0] getNet]]
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
  set clock [clock_root [[$source findITerm CLK] getNet]]
  if {$clock ni $held_clocks} {
    lappend held_clocks $clock
    puts "scan_swap: [$source getName] holds scan_mode, so the flops on $clock stay plain"
  }
}

# Swap
# The twin has the flop's pins and adds SCD and SCE, so a new instance takes over the flop's
# name, nets and group. SCD stays open until the chains are stitched by placement.
set swapped 0
set plain 0
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [[$inst getMaster] getName]
  if {$name in $clock_gate_cells || $name in [dict values $scan_cells]} continue
  if {[llength $held_clocks] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"
      && [clock_root [[$inst findITerm CLK] getNet]] in $held_clocks} {
    incr held
    continue
  }
  if {![info exists scan_twin($name)]} {
    if {[[$inst getMaster] isSequential]} {
      incr plain
      puts "scan_swap: no scan twin for [$inst getName] ($name)"
    }
    continue
  }
  set flop [$inst getName]
  set group [$inst getGroup]
  $inst rename "${flop}.plain"
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($name)] $flop]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $plain left plain[expr {$held ? ", $held kept off the chains" : ""}]"
if {$plain} {
  error "scan_swap: $plain flops have no scan twin"
}

write_db $::env(STAGE_OUTPUT)
