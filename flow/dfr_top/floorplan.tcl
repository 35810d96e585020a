# Floorplan of the top level

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Partitions
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  $inst getName
}]]
if {$partitions ne [lsort [concat $partition_arm $partition_row]]} {
  error "floorplan: expected [concat $partition_arm $partition_row] of $partition_cell, found $partitions"
}
set partition_master [[$block findInst $partition_arm] getMaster]
set width [microns [$partition_master getWidth]]
set height [microns [$partition_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# Outline
# The die is an L: a square of side three partitions and two channels, less its northeast
# quarter, where the decoder array sits. The database takes the L as a polygon, so rows, the
# grid and the router stay inside it without blockages over the notch. Channels are cut to
# the site grid, so every partition stands on it.
set channel [snap_down $channel_width $site_width]
set pitch_x [expr {$width + $channel}]
set side_x [expr {3 * $width + 2 * $channel}]
set side_y [snap_up $side_x $row_height]
set notch_x [snap_down [expr {$side_x / 2}] $site_width]
set notch_y [snap_up [expr {$side_y / 2}] $row_height]
set hub_height [expr {$notch_y - $height}]

if {$hub_height < 4 * $halo_partition} {
  error "floorplan: no room for the hub between the partitions ($hub_height um)"
}
if {$notch_y + $height > $side_y || $width > $notch_x} {
  error "floorplan: $partition_arm does not fit the west arm"
}

# The core follows the die but stays a few rows clear of the notch. The rails of a row that
# ends on the die's edge there lose their supply, and the decoder pins need the room.
set core_x [expr {$notch_x - [snap_up $notch_margin $site_width]}]
set core_y [expr {$notch_y - [snap_up $notch_margin $row_height]}]
set outline [list 0 0 $side_x 0 $side_x $notch_y $notch_x $notch_y $notch_x $side_y 0 $side_y]
# The core also stops one row short of the die's north edge, since the rail of a row's top edge
# is centred on it and would reach past the die.
set core_top [expr {$side_y - $row_height}]
set core [list 0 0 $side_x 0 $side_x $core_y $core_x $core_y $core_x $core_top 0 $core_top]
initialize_floorplan -die_area $outline -core_area $core -site $site

# Tracks
# The same grid as inside the partitions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# Partitions
# Three in a row along the south edge with their pins facing north into the hub, and one in the
# west arm, mirrored so that its pins face south into the hub.
set index 0
foreach name $partition_row {
  place_macro -macro_name $name -location [list [expr {$index * $pitch_x}] 0] -orientation R0 -exact
  incr index
}
place_macro -macro_name $partition_arm -location [list 0 $notch_y] -orientation MX -exact

foreach name $partitions {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.2f %.2f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set arm_box [[$block findInst $partition_arm] getBBox]
if {abs([microns [$arm_box yMin]] - $notch_y) > 0.001} {
  error "floorplan: $partition_arm lies at [microns [$arm_box yMin]], not on the hub at $notch_y"
}

# Keep-outs
# Rows stop short of the partitions. The channels keep no rows at all: they carry the south
# pins' wires and the grid north to the hub.
cut_rows -halo_width_x $halo_partition -halo_width_y $halo_partition -row_min_width [expr {2 * $channel}]

# A cell's n-well and implant reach 0.24 um past its outline, so rows that end on the die's west
# or east edge give up their outermost site there, and no cell's layers reach past the die.
set die_x1 [[$block getDieArea] xMax]
set site_dbu [$site_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$x0 > 0 && $x1 < $die_x1} continue
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set sites [expr {($x1 - $x0) / $site_dbu}]
  if {$x0 == 0} {
    incr x0 $site_dbu
    incr sites -1
  }
  if {$x1 == $die_x1} {
    incr sites -1
  }
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x0 $y $orient HORIZONTAL $sites $site_dbu
}

# The partition pins crowd a short stretch of each partition's edge, so the cells keep away
# from it and the wires there have the hub's tracks to themselves while they fan out.
foreach name $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pins_x0 inf
  set pins_x1 -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [microns [$pin xMin]])}]
    set pins_x1 [expr {max($pins_x1, [microns [$pin xMax]])}]
  }
  set x0 [expr {max(0.0, $pins_x0 - $pin_keepout_side)}]
  set x1 [expr {$pins_x1 + $pin_keepout_side}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [microns [$box yMin]]
    set y0 [expr {$y1 - $pin_keepout_depth}]
  } else {
    set y0 [microns [$box yMax]]
    set y1 [expr {$y0 + $pin_keepout_depth}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Nothing of the top belongs north of the west arm's partition.
set arm_top [expr {$notch_y + $height}]
create_blockage -region [list 0 [expr {$arm_top + $halo_partition}] $core_x $side_y]

# Pins
# Each edge takes its interfaces in the order given, alternating between two layers that cross
# the edge. A name that ends in an underscore is a prefix, any other a port or a bus.
set placed_ports {}

proc edge_ports {prefixes} {
  set ports {}
  foreach prefix $prefixes {
    set group [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string index $prefix end] eq "_"} {
        if {[string first $prefix $name] != 0} continue
      } elseif {$name ne $prefix && ![string match "$prefix\\\[*" $name]} {
        continue
      }
      if {$name in $::placed_ports || $name in $ports} continue
      set name
    }]]
    if {![llength $group]} {
      error "floorplan: no port matches $prefix"
    }
    lappend ports {*}$group
  }
  lappend ::placed_ports {*}$ports
  return $ports
}

proc place_row {ports layers x y step_x step_y size} {
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set location [list [expr {$x + $index * $step_x}] [expr {$y + $index * $step_y}]]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set across_size {1.0 0.26}
set up_size {0.26 1.0}
set track_y 0.42
set track_x 0.48

# Carrier inputs, clock and reset: west edge, centred on the hub
set ports [edge_ports $pins_west]
set span [expr {([llength $ports] - 1) * $pin_step_side}]
set start [snap_down [expr {($height + $notch_y + $span) / 2}] $track_y]
place_row $ports $pin_layers_across 0.5 $start 0 [expr {-$pin_step_side}] $across_size

# Decoder ports 0 and 1: the notch's vertical edge, going north from the corner
set ports [edge_ports $pins_notch_side]
set start [snap_up [expr {$notch_y + $pin_gap_corner}] $track_y]
place_row $ports $pin_layers_across [expr {$notch_x - 0.5}] $start 0 $pin_step_side $across_size

# Decoder port 2: the notch's horizontal edge, going east from the corner
set ports [edge_ports $pins_notch_floor]
set start [snap_up [expr {$notch_x + $pin_gap_corner}] $track_x]
place_row $ports $pin_layers_up $start [expr {$notch_y - 0.5}] $pin_step_floor 0 $up_size

# AHB, TAP and scan: south edge, in the two channels. The east channel's chains take their
# scan ports first, so that the west channel's buses leave them out.
set channel_lefts [lmap name [lrange $partition_row 0 1] {microns [[[$block findInst $name] getBBox] xMax]}]
set east_scan [concat {*}[lmap chain $pins_channel_east_scan {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
set east_ports [edge_ports [concat $pins_channel_east $east_scan]]
set west_ports [edge_ports $pins_channel_west]
foreach ports [list $west_ports $east_ports] left $channel_lefts {
  set span [expr {([llength $ports] - 1) * $pin_step_channel}]
  if {$span > $channel - 4 * $track_x} {
    error "floorplan: [llength $ports] pins do not fit the channel at $left"
  }
  set start [snap_up [expr {$left + ($channel - $span) / 2}] $track_x]
  place_row $ports $pin_layers_up $start 0.5 $pin_step_channel 0 $up_size
}

set unplaced [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed_ports} continue
  set name
}]
if {[llength $unplaced]} {
  error "floorplan: ports on no edge: $unplaced"
}

# Hub
# Rows below the west arm's partition top are the hub and the strip east of it; the rest lies
# under the blockage.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $arm_top} continue
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: die L of side %.2f x %.2f um, notch at %.2f %.2f, channels %.2f um" \
  $side_x $side_y $notch_x $notch_y $channel]
puts [format "floorplan: partitions %.2f x %.2f um, hub %.1f um high, rows of hub and strip %.3f mm2, cells %.3f mm2 (%.1f%%)" \
  $width $height $hub_height [expr {$row_area / 1e6}] [expr {$cell_area / 1e6}] [expr {100 * $cell_area / $row_area}]]

write_db $::env(STAGE_OUTPUT)
