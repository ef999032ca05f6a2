foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires would hide the cells: macros, cells, blockages and pins only.
save_image -width 1300 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
