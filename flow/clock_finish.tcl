set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port behind a net, through buffers only, so gated branches give "".
proc tree_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { block master name input output x y } {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM CLOCK PINS
# Leaf buffers of each clock's ungated register tree, with their place.
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  set source [tree_source [[$inst findITerm A] getNet]]
  if { $flops > 0 && $source ne "" } {
    dict lappend leaves $source [list $inst {*}[pin_centre [$inst findITerm A]]]
  }
}

# A macro clock pin gets a buffer of its own beside it, fed from the net that feeds the
# nearest leaf buffer: one buffer from the same tree level, as the flops have, while the
# leaf's own flops keep their load. A leaf net itself would have to reach over 100 um to the
# top corner of a bank.
set macro_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_width [$macro_buffer getWidth]
set reach [ord::microns_to_dbu 3.0]
foreach entry $::macro_clock_pins {
  lassign $entry name clock
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  if { ![dict exists $leaves $clock] } {
    utl::error FLW 942 "no register tree leaf of $clock for macro $name"
  }
  lassign [pin_centre $pin] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set box [$inst getBBox]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set buffer_x [expr { [$box xMin] - $reach - $buffer_width }]
  } else {
    set buffer_x [expr { [$box xMax] + $reach }]
  }
  set macro_net [odb::dbNet_create $block "clknet_macro_$name"]
  $macro_net setSigType CLOCK
  $pin connect $macro_net
  add_buffer $block $macro_buffer "clkbuf_macro_$name" $feed $macro_net $buffer_x $y
  utl::info FLW 943 "macro $name clocked beside its pin from [$feed getName], whose leaf [$best getName] is [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement

# TREE BALANCE
# Every lite-to-core path is timed at one core period, so the smaller clk_lite tree is
# delayed at its root until its registers' mean arrival meets clk_core's at the slow corner.
set ::clock_tree_built 1
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set lite_port [$block findBTerm clk_lite]
lassign [pin_centre [lindex [$lite_port getBPins] 0]] port_x port_y
set core_left [[$block getCoreArea] xMin]
set step 0
set lite_mean [mean_clock_arrival clk_lite slow]
set core_mean [mean_clock_arrival clk_core slow]
utl::info FLW 944 [format "mean clock arrival at the slow corner: clk_core %.1f ps, clk_lite %.1f ps" $core_mean $lite_mean]
set gain 0.0
while { $lite_mean + $gain / 2 < $core_mean && $step < 40 } {
  set root [$lite_port getNet]
  set delayed [odb::dbNet_create $block "clk_lite_delayed_$step"]
  $delayed setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  add_buffer $block $delay_master "clkbuf_lite_delay_$step" $root $delayed \
    [expr { $core_left + [ord::microns_to_dbu 1.0] }] $port_y
  incr step
  estimate_parasitics -placement
  set before $lite_mean
  set lite_mean [mean_clock_arrival clk_lite slow]
  set gain [expr { $lite_mean - $before }]
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 945 [format "clk_lite delayed by %d buffers: mean arrival %.1f ps against clk_core %.1f ps" \
  $step [mean_clock_arrival clk_lite slow] [mean_clock_arrival clk_core slow]]

source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival: the constraints are read again
# with the tree in place and balanced, and both corners are repaired.
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_hold.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner
  report_checks -path_delay min -corner $corner
}
report_design_area

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains clock_tree
