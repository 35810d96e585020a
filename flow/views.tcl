# Abstract and timing view of a level at one corner, for the level above

set ::abstract_views 1
source [file join $::env(FLOW_DIR) open.tcl]

# A routed level is timed on its extracted wires.
if {[info exists ::env(EXTRACTION_RULES)]} {
  extract_for_timing $::env(EXTRACTION_RULES)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_TOP) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  # The top joins the supplies on TopMetal1 alone, so the ends of the bank straps on the east and
  # west edges stay out of the abstract's pins. Only this session changes, not the database.
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
