# Gives every scan flop of a placed partition a buffer of its own for the scan output, so that
# each link to the next flop becomes a wire that carries only shift data

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

set added 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set scan_loads [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {SCD D} || [$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set iterm
  }]
  if {![llength $scan_loads]} continue
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$added"]
  set output [odb::dbNet_create $block "scan_out_buffer_net_$added"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr added
}
puts "added $added scan output buffers"

write_db $::env(CASE_OUTPUT)
