foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply straps that would hide them
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set density true
if {[info exists ::env(PICTURE_DENSITY)]} {
  set density $::env(PICTURE_DENSITY)
}
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Placement Density} $density] \
  $::env(PICTURE_PNG)
