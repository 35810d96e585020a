# Scan swap: every flop becomes its scan twin, with the scan enable joined

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin $scan_cells

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Swap
# The twin has the flop's pins and adds SCD and SCE, so a new instance takes over the flop's
# name and nets. SCD stays open until the chains are stitched by placement.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [[$inst getMaster] getName]
  if {$name in $clock_gate_cells || $name in [dict values $scan_cells]} continue
  if {![info exists scan_twin($name)]} {
    if {[[$inst getMaster] isSequential]} {
      incr plain
      puts "scan_swap: no scan twin for [$inst getName] ($name)"
    }
    continue
  }
  set flop [$inst getName]
  $inst rename "${flop}.plain"
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($name)] $flop]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $plain left plain"
if {$plain} {
  error "scan_swap: $plain flops have no scan twin"
}

write_db $::env(STAGE_OUTPUT)
