foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply straps that would hide them
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $::env(PICTURE_PNG)
