# Repair and the clock tree rebuffer the flops' outputs that the chains run through. After each
# stage that changes the netlist the chains are traced again, as the shift simulation traces
# them, on a netlist written from the database, and a scan flop off its chain stops the stage.
set ::scan_chain_tracer [file normalize [file join [file dirname [info script]] .. scripts scan trace_chains.py]]

proc check_scan_chains { stage } {
  set netlist [file join $::env(OBJECTS_DIR) "scan_chains_$stage.v"]
  set report [file join $::env(REPORTS_DIR) "scan_chains_$stage.txt"]
  file delete -force $netlist $report
  write_verilog -remove_cells [find_physical_only_masters] $netlist
  set failed [catch { exec python3 $::scan_chain_tracer $netlist > $report } message]
  set lines {}
  if { [file exists $report] } {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
  }
  set summary [lsearch -inline $lines "chains: *"]
  set failures [lsearch -all -inline $lines "*FAIL*"]
  if { $failed || $summary eq "" } {
    set first [expr { [llength $failures] > 0 ? [lindex $failures 0] : [lindex [split $message "\n"] 0] }]
    utl::error FLW 960 "scan chains after $stage: [llength $failures] failures in $report, first: $first"
  }
  utl::info FLW 961 "scan chains after $stage: [string range $summary 8 end]"
}
