source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

proc scan_driver { inst } {
  set net [[$inst findITerm SI] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The first flop found three in a row on a chain, with no buffer between them, takes its scan
# input from the first of them, so that the middle one drops off the chain.
set broken ""
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set middle [scan_driver $inst]
  if { $middle eq "" || [regexp {^SDF} [[$middle getMaster] getName]] == 0 } {
    continue
  }
  set first [scan_driver $middle]
  if { $first ne "" && [regexp {^SDF} [[$first getMaster] getName]] } {
    set broken $inst
    break
  }
}
if { $broken eq "" } {
  utl::error FLW 962 "no three flops in a row on a chain"
}
set scan_input [$broken findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
utl::info FLW 963 "[$broken getName] takes its scan input from [$first getName], so [$middle getName] is on no chain"

source [file join [file dirname [info script]] .. .. flow scan_check.tcl]
check_scan_chains bad_database
