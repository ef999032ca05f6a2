# The check's bad copy: a timing view written before the extraction was read back, so that the
# timer sees no wire.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name dcmp_$::env(HANDOFF_CORNER) -cell_name dcmp $::env(HANDOFF_LIBERTY)
