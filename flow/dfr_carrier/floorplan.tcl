# Floorplan of the carrier partition

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Banks
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 instances of $sram_cell, found [llength $banks]"
}
set sram_master [[$block findInst [lindex $banks 0]] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Standard-cell area
# The core is sized for the cells after the scan swap and for the tree and repair cells that
# follow (cell_growth), so that the routed partition lands at the target utilization.
array set scan_twin $scan_cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set twin [[ord::get_db] findMaster $scan_twin($name)]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set final_area [expr {$cell_area * $cell_growth}]

# Outline
# Two banks side by side with the pin spine between them set the width. The height follows
# from the utilization: cell area over the core less the four banks.
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

set width [snap_up [expr {2 * $sram_width + $spine_width + 2 * $edge_margin}] $site_width]
set free_area [expr {$final_area / $utilization}]
set height [snap_up [expr {($free_area + 4 * $sram_width * $sram_height) / $width}] $row_height]
set band_height [expr {$height - 2 * ($sram_height + $edge_margin)}]
if {$band_height < 2 * $halo_pins + 20 * $row_height} {
  error "floorplan: logic band of $band_height um is too low for the bank pins"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site

# Tracks
# The cells' grid is 0.48 um across and 0.42 um up on the lower metals.
set track_x 0.48
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_x -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# Banks
# The upper pair keeps its pins at the bottom edge (R0), the lower pair is mirrored (MX),
# so every SRAM pin faces the logic band between the rows.
set left_x [snap_up $edge_margin $site_width]
set right_x [expr {$width - $left_x - $sram_width}]
set lower_y [snap_up $edge_margin $row_height]
set upper_y [expr {floor(($height - $edge_margin - $sram_height) / $row_height) * $row_height}]

foreach bank $banks {x y orient} [list \
    $left_x $upper_y R0 \
    $right_x $upper_y R0 \
    $left_x $lower_y MX \
    $right_x $lower_y MX] {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
  [$block findInst $bank] setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins

# Spine
# The spine between the upper banks carries the partition pins on Metal2 and Metal4 down to
# the band, so it holds no cells. The boundary flops sit in the band at its foot.
set spine_left [expr {$left_x + $sram_width + $halo_side}]
set spine_right [expr {$right_x - $halo_side}]
set spine_bottom [expr {$upper_y - $halo_pins}]
create_blockage -region [list $spine_left $spine_bottom $spine_right $height]

# Rows
# The spine keeps no rows, so no rail or via stack takes its tracks from the pin wires. No
# other row touches the outline either: rows along the north and south edges go, and the rest
# end a site short of the east and west edges. The rails and the vias on them then stay inside
# the outline, and the abstract shows the supplies only as the TopMetal1 pins.
set edge 1e-3
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] x0 y0 x1 y1
  set in_spine [expr {$x0 > $spine_left - $edge && $x1 < $spine_right + $edge && $y0 > $spine_bottom - $edge}]
  if {$in_spine || $y0 < $edge || $y1 > $height - $edge} {
    odb::dbRow_destroy $row
    continue
  }
  set cut_west [expr {$x0 < $edge}]
  set cut_east [expr {$x1 > $width - $edge}]
  if {!$cut_west && !$cut_east} continue
  set name [$row getName]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {[$row getSiteCount] - $cut_west - $cut_east}]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {$origin_x + $cut_west * $spacing}] $origin_y $orient HORIZONTAL $sites $spacing
}

# Pins
# All partition pins sit on the north edge across the spine, grouped by interface in the order
# of pin_order. They are spread over the vertical tracks of the whole spine, and the layer
# changes from pin to pin, so each Metal4 pin stands between two Metal2 pins and the wires fan
# out over twice the room. Only where pins outnumber tracks do two neighbours share a track,
# one on each layer.
set ports {}
foreach prefix $pin_order {
  set group [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} continue
    if {$name in $ports} continue
    set name
  }]]
  lappend ports {*}$group
}
set unplaced [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $ports} continue
  set name
}]
if {[llength $unplaced]} {
  error "floorplan: ports outside pin_order: $unplaced"
}

set pin_count [llength $ports]
set first_track [expr {int(ceil(($left_x + $sram_width) / $track_x + 1 - 1e-9))}]
set last_track [expr {int(floor($right_x / $track_x - 1 + 1e-9))}]
set tracks [expr {$last_track - $first_track + 1}]
if {$tracks * [llength $pin_layers] < $pin_count} {
  error "floorplan: $pin_count pins do not fit the $tracks tracks of the spine"
}
set pin_y [expr {$height - 0.5}]

set index 0
foreach port $ports {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [expr {($first_track + $index * $tracks / $pin_count) * $track_x}]
  place_pin -pin_name $port -layer $layer -location [list $x $pin_y] -pin_size {0.26 1.0}
  incr index
}
set pin_span [expr {($last_track - $first_track) * $track_x}]

puts [format "floorplan: %.2f x %.2f um, band %.1f um, cells %.0f um2 (%.0f with growth), %d pins on %d tracks over %.2f um" \
  $width $height $band_height $cell_area $final_area $pin_count $tracks $pin_span]

write_db $::env(STAGE_OUTPUT)
