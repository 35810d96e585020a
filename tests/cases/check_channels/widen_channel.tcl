# Moves the middle partition of the row 20 um east, so the channel west of it grows to about 60 um

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set inst [$block findInst u_car2]
if {$inst eq "NULL"} {
  error "widen_channel: no u_car2"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * [$block getDefUnits]}] $y
$inst setPlacementStatus FIRM
puts "moved u_car2 20 um east"

write_db $::env(CASE_OUTPUT)
