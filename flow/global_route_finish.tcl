# Hold buffers put in at the macros' pins can sit at the end of a long wire from a small
# gate, whose slew then breaks the buffer's limit: repair it on the global routes.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
