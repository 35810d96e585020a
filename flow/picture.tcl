# Picture of a placed level, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width 2000 $::env(IMAGE_FILE)
