# Diodes at the partition pins that the router's own antenna check misses

source [file join $::env(FLOW_DIR) open.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
read_modes

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The router counts a partition pin's wire from the layer of the pin's abstract, so it passes a
# pin whose diode joins only on Metal5 while Metal3 and Metal4 already reach the gate behind it.
# Each pin listed in the settings gets a diode in the first row beside it, inside the pin
# keep-out, and its net is routed again so that the diode joins on the lowest layers.
global_route -start_incremental

set count 0
foreach pin $antenna_eco_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "antenna_eco: no pin $pin"
  }
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set partition_box [[$iterm getInst] getBBox]
  set x [$pin_box xCenter]

  # Nearest row on the pin's side of the partition that spans the pin
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + [$diode_master getWidth]} continue
    if {[$pin_box yMax] >= [$partition_box yMax]} {
      set gap [expr {[$box yMin] - [$partition_box yMax]}]
    } else {
      set gap [expr {[$partition_box yMin] - [$box yMax]}]
    }
    if {$gap < 0} continue
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  if {$best eq ""} {
    error "antenna_eco: no row beside $pin"
  }
  set row [lindex $best 1]
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set y [$row_box yMin]

  # The keep-out holds no cells before fill, so the site must be free.
  set x1 [expr {$x + [$diode_master getWidth]}]
  set y1 [expr {$y + [$diode_master getHeight]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      error "antenna_eco: the site beside $pin holds [$inst getName]"
    }
  }

  # The keep-out's placement blockage is cut around the diode, so that legality checks pass
  # and fill still leaves the rest of the keep-out empty.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x1 || [$box yMin] > $y || [$box yMax] < $y1} continue
    set pieces [list \
      [list [$box xMin] [$box yMin] $x [$box yMax]] \
      [list $x1 [$box yMin] [$box xMax] [$box yMax]] \
      [list $x [$box yMin] $x1 $y] \
      [list $x $y1 $x1 [$box yMax]]]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        odb::dbBlockage_create $block $px0 $py0 $px1 $py1
      }
    }
  }

  set diode [odb::dbInst_create $block $diode_master "antenna_eco_diode_$count"]
  incr count
  [$diode findITerm A] connect $net
  $diode setOrient [$row getOrient]
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  odb::dbWire_destroy [$net getWire]
  puts [format "antenna_eco: diode %s on net %s, %.2f um from pin %s" [$diode getName] [$net getName] \
    [expr {([lindex $best 0] + abs([$pin_box xCenter] - $x)) / double([$block getDefUnits])}] $pin]
}

set_dont_touch [get_cells antenna_eco_diode_*]
global_route -end_incremental
global_connect

set drc_report [file join $::env(REPORT_DIR) antenna_eco.drc]
detailed_route -output_drc $drc_report -verbose 1
check_routes $drc_report
lassign [checks::route_violations $drc_report] violations notch_markers
if {$violations} {
  checks::fault "$violations routing violations left, see $drc_report"
}
set antenna_report [file join $::env(REPORT_DIR) antenna_eco.antenna]
if {[check_antennas -report_file $antenna_report]} {
  checks::fault "antenna violations left, see $antenna_report"
}

# Timing
extract_for_timing $::env(EXTRACTION_RULES)
checks::endpoints [file join $::env(REPORT_DIR) antenna_eco.unconstrained]
checks::supplies {VDD VSS}
stage_report antenna_eco
mode_report antenna_eco
checks::finish antenna_eco

write_db $::env(STAGE_OUTPUT)
