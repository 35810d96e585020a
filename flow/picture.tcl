# Picture of a placed level, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Display options go to save_image itself, since the display controls of the GUI are not
# there in a batch session. The supply grid would hide the cells, so it is left out.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Pins true} \
  $::env(IMAGE_FILE)
