# The sign-off constraints of one mode as sign-off's timer reads them at one corner: the flat
# layout with that corner's libraries alone, the hand-off's parasitics, then the constraints.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVAL
# The helper's own figure, which the port budgets count from
set out [open $::env(HANDOFF_READING).new w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "arrival $name [format %.2f [mean_clock_arrival $name]]"
}

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_READING_SDC)

# PORT SLACK
source $::env(HANDOFF_PORT_SLACKS)
write_port_slacks $out
close $out
file rename -force $::env(HANDOFF_READING).new $::env(HANDOFF_READING)
