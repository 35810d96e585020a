# Picture of the routed top, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps on TopMetal1 and TopMetal2 would hide the signal wires, and the fill cells the
# placed cells, so both are left out.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Pins true} \
  $::env(IMAGE_FILE)
