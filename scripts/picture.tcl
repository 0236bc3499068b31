source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wires hide the cells at this scale
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
