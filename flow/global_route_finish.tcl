# PORT BUFFERS
# Setup repair can take out the buffer that placement put at a port, as at m_axis_tready;
# every port that switches gets one back.
global_route -start_incremental
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set port [get_ports [$bterm getName]]
  if { [$bterm getIoType] eq "INPUT" } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port \
      -buffer_name port_buffer -net_name port_net
  }
  utl::info FLW 950 "port [$bterm getName] buffered again"
}

# SLEW
# Hold buffers put in at the macros' pins can sit at the end of a long wire from a small
# gate, whose slew then breaks the buffer's limit: repair it on the global routes.
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# The later stages time against the constraints as written.
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains global_route
