# Only this corner's libraries: with several corners loaded, every view got the slow corner's
# clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port delays then count from the registers' mean clock arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set corner $::env(HANDOFF_CORNER)
set spef [file join $::env(HANDOFF_OUT) dcmp_$corner.spef]
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef
read_spef $spef

# TIMING VIEW
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name dcmp_$corner -cell_name dcmp [file join $::env(HANDOFF_OUT) dcmp_$corner.lib]
