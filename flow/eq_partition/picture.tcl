foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
