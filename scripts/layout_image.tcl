# a picture of a level's final layout with the supply nets hidden, so that the
# floorplan and the signal wiring show
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
