# Rows stop 2 um short of every macro. The floorplan leaves no row segment under 14 um, so each
# segment holds an end cap at both ends and taps 25 um apart, and no cell lies over 30 um from one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
