# Picture of a routed level, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 2000 $::env(IMAGE_FILE)
