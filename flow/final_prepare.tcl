source [file join [file dirname [info script]] layer_rc.tcl]

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains final
