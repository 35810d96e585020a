# Parasitics of a level's final DEF without and with its metal fill

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Total capacitance of the signal nets in a SPEF file, in pF
proc spef_total_pf {path skip_net} {
  set scale {}
  set total 0.0
  set nets 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      if {$scale eq ""} {
        error "fill_extraction: $path has nets before its *C_UNIT line"
      }
      lassign $line keyword net cap
      if {$net ne $skip_net} {
        set total [expr {$total + $cap * $scale}]
        incr nets
      }
    } elseif {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)} $line -> factor unit]} {
      set scale [expr {$factor * ($unit eq "PF" ? 1.0 : 1e-3)}]
    }
  }
  close $stream
  if {$nets == 0} {
    error "fill_extraction: $path holds no net"
  }
  return [list $total $nets]
}

# One SPEF file per corner and state, from the same rules as flow/write_spef.tcl. The kit's rules
# hold a single model, which every corner takes.
set level $::env(DESIGN_TOP)
set fill_net_name metal_fill
proc extract_corners {state suffix} {
  global level fill_net_name cap nets
  foreach corner $::env(TIMING_CORNERS) {
    set spef_file [file join $::env(FILL_DIR) ${level}_${corner}${suffix}.spef]
    set start [clock seconds]
    define_process_corner -ext_model_index 0 $::env(EXTRACTION_RULES)
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef_file
    lassign [spef_total_pf $spef_file $fill_net_name] cap($corner,$state) nets($corner,$state)
    puts [format "fill_extraction: %s %s fill %d nets, %.3f pF (%d s)" $corner $state $nets($corner,$state) \
      $cap($corner,$state) [expr {[clock seconds] - $start}]]
  }
}

extract_corners without ""

# Fill tiles as the special wiring of one ground net
source $::env(FILL_TILES)
set scale [expr {$fill_tile_microns * [$block getDbUnitsPerMicron]}]
set net [odb::dbNet_create $block $fill_net_name]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set tiles 0
foreach layer_name [lsort [array names fill_tiles]] {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fill_extraction: the technology has no layer $layer_name"
  }
  foreach {x0 y0 x1 y1} $fill_tiles($layer_name) {
    odb::dbSBox_create $wire $layer [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
      [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] STRIPE
    incr tiles
  }
}
puts "fill_extraction: $tiles fill tiles on net $fill_net_name"

extract_corners with _fill

# The tiles must add capacitance and no net.
foreach corner $::env(TIMING_CORNERS) {
  if {$nets($corner,with) != $nets($corner,without)} {
    error "fill_extraction: $nets($corner,without) nets were extracted without fill at $corner and $nets($corner,with) with it"
  }
  set without $cap($corner,without)
  set with $cap($corner,with)
  puts [format "fill_extraction: %s total net capacitance %.3f pF without fill, %.3f pF with fill (%+.2f%%)" \
    $corner $without $with [expr {100.0 * ($with - $without) / $without}]]
  if {$with <= $without} {
    error "fill_extraction: the fill added no capacitance at $corner, so the extraction did not count its tiles"
  }
}
puts "fill_extraction: passed"
