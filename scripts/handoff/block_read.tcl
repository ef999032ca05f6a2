source isolation.tcl

# The hand-off's netlist, parasitics and constraints of one mode at one corner, with the kit's
# libraries of that corner, as an integrator's timer reads them.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog dcmp.v
link_design dcmp
read_spef dcmp_$corner.spef
read_sdc $::env(HANDOFF_SDC)

set out [open reading.txt w]
puts $out $isolation
write_sdc -no_timestamp -digits 4 reading.sdc
source port_slacks.tcl
write_port_slacks $out
close $out
