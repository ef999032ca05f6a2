foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires would hide the cells: macros, cells, signal wires, blockages and pins only.
# Cells are too small to draw on a small picture, where the wires show where the logic lies.
set options {{Nets/Power false} {Nets/Ground false}}
set width 1300
if { [info exists ::env(LAYOUT_IMAGE_WIDTH)] } {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $width {*}$arguments $::env(LAYOUT_IMAGE)
