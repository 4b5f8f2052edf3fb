# a picture of a level's layout. The final one hides the supply nets, so that the
# floorplan and the signal wiring show; the grid's picture shows only the supply
# nets and the cells, and leaves out the M8 and M9 mesh; the spare one shows a
# DEF that holds only the macros and the spare cells, with no wiring drawn
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

if {$::env(IMAGE_KIND) eq "spare"} {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
} elseif {$::env(IMAGE_KIND) eq "metal"} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
} elseif {$::env(IMAGE_KIND) eq "grid"} {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} $::env(IMAGE_PNG)
} else {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
}
