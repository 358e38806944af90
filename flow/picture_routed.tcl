# Picture of a routed layout from its final DEF

source flow/settings.tcl
set picture_width 800
file mkdir [file dirname $::env(PICTURE_FILE)]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill cells and the supply straps hide the logic and the signal wires, so they are left out
save_image -width $picture_width \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
