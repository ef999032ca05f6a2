source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Setup only: with ideal clocks, hold padding answers skews that the tree will not have, so
# hold is repaired after the clock tree, at both corners.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_design_area

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains place_repair
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
