# Turns one NAND gate of a placed partition into a NOR

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set nands [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
  $inst getName
}]]
if {![llength $nands]} {
  error "swap_gate: no sg13g2_nand2_1 in the design"
}
set gate [$block findInst [lindex $nands 0]]
$gate swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "swapped [$gate getName] to sg13g2_nor2_1"

write_db $::env(CASE_OUTPUT)
