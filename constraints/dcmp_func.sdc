# Scan is off in functional operation. The flow's own constraints leave scan_en
# free so that shift hold through the clock gates is repaired.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dcmp_flow.sdc]
