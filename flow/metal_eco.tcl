source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_METAL_ECO_START)
set block [ord::get_db_block]
set eco_name $::env(FLOW_VARIANT)
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_hold.tcl]
source $::env(LAYER_PARASITICS_FILE)

set hold_margin $::env(HOLD_SLACK_MARGIN)
# SRAM pins keep the ECO stage's wider hold margin.
set macro_hold_margin 20
set setup_margin 0
set spef_before $::env(RESULTS_DIR)/8_${eco_name}_before.spef
set spef_after $::env(RESULTS_DIR)/8_${eco_name}_after.spef

# A net takes the chain when its driver and loads lie this close to the group's centre and its
# setup slack at the slow corner covers the chain's delay with room to spare.
set reach_um 40.0
set chain_slack 400.0
set areas {channel jobctl}

# Stages from the net's driver to its loads: kind, index, the pin that takes the signal, and the
# pins moved to the group's other tie. Eight stages invert, so the loads keep the driver's value,
# which the cells' own functions confirm below. The timer passes by one of pin A's timing groups
# in the fast corner's view of XOR2 and XNOR2, so the signal enters by pin B.
set chain_stages {
  {buf 0 A {}}
  {inv 0 A {}}
  {inv 1 A {}}
  {nand2 0 A {}}
  {nor2 0 A {}}
  {and2 0 A {}}
  {or2 0 A {}}
  {aoi22 0 A1 {A2}}
  {oai22 0 A1 {A2}}
  {xor2 0 B {}}
  {xnor2 0 B {}}
  {inv 2 A {}}
}
set flop_spare {flop 0}

# TIMER
proc extract_and_read { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slack { side corner {through {}} } {
  set worst ""
  if { $through eq "" } {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -corner $corner -through $through -group_path_count 1 \
                 -endpoint_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text { slack } {
  expr { $slack eq "" ? "untimed" : [format "%.2f ps" $slack] }
}

proc report_state { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 1020 [format "%s, %s corner: worst setup slack %.2f ps, worst hold slack %.2f ps" \
      $label $corner [worst_slack max $corner] [worst_slack min $corner]]
  }
  report_tns -max
  report_tns -min
}

proc report_paths { label pins } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 1021 "$label, $corner corner: setup [slack_text [worst_slack max $corner $pins]],\
      hold [slack_text [worst_slack min $corner $pins]]"
  }
}

# Ends through the pins under the margins: setup under its margin, hold under the wider margin
# at SRAM pins and under the common one elsewhere
proc margin_misses { pins } {
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -corner $corner -through $pins -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::setup_margin] {
      lappend misses [format "setup %s %.2f ps at %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -path_delay min -corner $corner -through $pins -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::macro_hold_margin] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set iterm [$::block findITerm $end]
      set macro [expr { $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] }]
      if { $macro || $slack < $::hold_margin } {
        lappend misses [format "hold %s %.2f ps at %s" $corner $slack $end]
      }
    }
  }
  return $misses
}

proc timer_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [$iterm getName]]
  }
  return $pins
}

# CELLS AND NETS
proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every change of a pin goes through here, so that do-not-touch cells can be edited and every
# net whose pins change is routed again.
set touched [dict create]
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] $net
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

proc snapshot { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Value of a Liberty function for the given pin values
proc evaluate { function values } {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {* && + ||} [subst $expression]]
  expr "($expression) ? 1 : 0"
}

# SPARE RECORD
set group_area [dict create]
set group_order {}
set group_records [dict create]
set record [open $::env(LAYOUT_SPARE_RECORD)]
foreach line [split [read $record] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    group {
      dict set group_area [lindex $words 1] [lindex $words 2]
      lappend group_order [lindex $words 1]
    }
    spare {
      lassign $words - group kind index name master
      dict set group_records $group [list $kind $index] [list $name $master]
    }
    "" {}
    default {
      utl::error FLW 1022 "spare record $::env(LAYOUT_SPARE_RECORD): unknown line '$line'"
    }
  }
}
close $record

# The group's spares as the chain and flop need them, or an empty dict with the reason when one
# is missing, changed or already in use
proc group_spares { group reason_name } {
  upvar $reason_name reason
  set needed [concat [lmap stage $::chain_stages { lrange $stage 0 1 }] [list $::flop_spare {tiehi 0} {tielo 0}]]
  set spares [dict create]
  foreach key $needed {
    if { ![dict exists $::group_records $group $key] } {
      set reason "no [join $key _] in the record"
      return {}
    }
    lassign [dict get $::group_records $group $key] name master
    set inst [$::block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
      set reason "$name is not in the database as $master"
      return {}
    }
    dict set spares $key $inst
  }
  set high [[output_iterm [dict get $spares {tiehi 0}]] getNet]
  set low [[output_iterm [dict get $spares {tielo 0}]] getNet]
  if { $high eq "NULL" || $low eq "NULL" } {
    set reason "a tie cell drives nothing"
    return {}
  }
  dict for {key inst} $spares {
    if { [lindex $key 0] in {tiehi tielo} } {
      continue
    }
    if { $key eq $::flop_spare } {
      if { [[$inst findITerm D] getNet] ni [list $high $low] } {
        set reason "[$inst getName] has its D input in use"
        return {}
      }
      continue
    }
    if { [[output_iterm $inst] getNet] ne "NULL" } {
      set reason "[$inst getName] is in use"
      return {}
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ni [list $high $low] } {
        set reason "[$iterm getName] is not tied"
        return {}
      }
    }
  }
  dict set spares high $high
  dict set spares low $low
  return $spares
}

proc group_centre { spares } {
  set xs {}
  set ys {}
  dict for {key inst} $spares {
    if { $key ni {high low} } {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
}

# NET CHOICE
# Signal nets with one driver and only combinational loads, none of them a scan, clock or SRAM
# pin or a do-not-touch cell, all within reach of the centre, ranked by setup slack at the slow corner
proc chain_net { centre } {
  lassign $centre cx cy
  set best ""
  set best_slack 0
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [centre $inst] x y
      if { [$inst isDoNotTouch] || [$master isBlock] || [string match spare_* [$inst getName]]
           || hypot($x - $cx, $y - $cy) > $::reach_um } {
        set usable 0
        break
      }
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      } elseif { [$master isSequential] || [$iterm isClocked] } {
        set usable 0
        break
      } else {
        lappend loads $iterm
      }
    }
    if { !$usable || [llength $drivers] != 1 || [llength $loads] == 0 } {
      continue
    }
    set driver [get_pins [[lindex $drivers 0] getName]]
    set slack [get_property $driver slack_max]
    if { $slack eq "INF" || $slack < $::chain_slack || [get_property $driver slack_min] < $::hold_margin } {
      continue
    }
    if { $best eq "" || $slack > $best_slack } {
      set best $net
      set best_slack $slack
    }
  }
  return $best
}

# The register nearest the spare flop in its clock domain whose output gives the flop's D input
# hold above the margin, tried on the timer's estimate and then put back
proc flop_source { flop tie } {
  set d [$flop findITerm D]
  set clocks [get_property [get_pins [$flop getName]/CLK] clocks]
  set ranked {}
  foreach cell [all_registers -edge_triggered -cells -clock $clocks] {
    set inst [$::block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [string match spare_* [$inst getName]] } {
      continue
    }
    set output [output_iterm $inst]
    if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [centre $inst] x y
    lassign [centre $flop] fx fy
    lappend ranked [list [expr { hypot($x - $fx, $y - $fy) }] $inst]
  }
  foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    set inst [lindex $item 1]
    set net [[output_iterm $inst] getNet]
    $d disconnect
    $d connect $net
    set slacks [lmap corner $::env(CORNERS) { worst_slack min $corner [get_pins [$d getName]] }]
    $d disconnect
    $d connect $tie
    if { "" ni $slacks && [tcl::mathfunc::min {*}$slacks] >= $::hold_margin } {
      return $inst
    }
  }
  return NULL
}

# EXTRACTED TIMING BEFORE
extract_and_read $spef_before
report_state "start database on extracted wires"

# GROUPS AND NETS
set plans {}
foreach area $areas {
  set chosen ""
  foreach group $group_order {
    if { [dict get $group_area $group] ne $area } {
      continue
    }
    set spares [group_spares $group reason]
    if { [dict size $spares] == 0 } {
      utl::warn FLW 1023 "spare group $group ($area) passed over: $reason"
      continue
    }
    set centre [group_centre $spares]
    set net [chain_net $centre]
    if { $net eq "" } {
      utl::warn FLW 1023 [format "spare group %s (%s) passed over: no net within %.0f um of (%.2f, %.2f) um has %.0f ps of setup slack" \
        $group $area $reach_um {*}$centre $chain_slack]
      continue
    }
    set flop [dict get $spares $flop_spare]
    set tie [[$flop findITerm D] getNet]
    set source [flop_source $flop $tie]
    if { $source eq "NULL" } {
      utl::warn FLW 1023 "spare group $group ($area) passed over: no register near [$flop getName] gives it hold above $hold_margin ps"
      continue
    }
    set chosen [dict create group $group area $area spares $spares net $net loads [loads_of $net] \
      source $source source_net [[output_iterm $source] getNet]]
    break
  }
  if { $chosen eq "" } {
    utl::error FLW 1024 "no spare group of area $area can take the rehearsal's changes"
  }
  lappend plans $chosen
}

# The trials above left estimated wires on the registers' nets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_before
}
foreach plan $plans {
  dict with plan {
    utl::info FLW 1025 [format "group %s (%s): chain on net %s (%d loads), flop D from %s" $group $area \
      [$net getName] [llength $loads] [$source getName]]
    report_paths "before, net [$net getName]" [timer_pins $loads]
    report_paths "before, net [$source_net getName]" [timer_pins [loads_of $source_net]]
  }
}

# CHANGES
set cells_before [snapshot]
global_route -start_incremental

set used {}
set changed_pins {}
foreach plan $plans {
  dict with plan {
    set high [dict get $spares high]
    set low [dict get $spares low]
    set ties [dict create [$high getName] 1 [$low getName] 0]
    set other [dict create [$high getName] $low [$low getName] $high]

    # Chain from the driver, whose net keeps its name, to a new net that takes the loads
    set signal $net
    set value_low 0
    set value_high 1
    set position 0
    foreach stage $chain_stages {
      lassign $stage kind index pin moved
      incr position
      set inst [dict get $spares [list $kind $index]]
      foreach name $moved {
        set iterm [$inst findITerm $name]
        reconnect $iterm [dict get $other [[$iterm getNet] getName]]
      }
      reconnect [$inst findITerm $pin] $signal
      set signal [odb::dbNet_create $block "${eco_name}_${group}_$position"]
      reconnect [output_iterm $inst] $signal

      # Stage output for the driver at 0 and at 1
      set output [[[output_iterm $inst] getMTerm] getName]
      set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/$output] 0] function]
      foreach driver_value {0 1} {
        set values [dict create]
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set input [[$iterm getMTerm] getName]
          if { $input eq $pin } {
            dict set values $input [expr { $driver_value ? $value_high : $value_low }]
          } elseif { [dict exists $ties [[$iterm getNet] getName]] } {
            dict set values $input [dict get $ties [[$iterm getNet] getName]]
          } else {
            utl::error FLW 1026 "[$iterm getName] is on [[$iterm getNet] getName], which is no tie of group $group"
          }
        }
        set result($driver_value) [evaluate $function $values]
      }
      set value_low $result(0)
      set value_high $result(1)
      lappend used [list $group $area [$inst getName] [[$inst getMaster] getName] "chain stage $position on [$net getName]"]
    }
    if { $value_low != 0 || $value_high != 1 } {
      utl::error FLW 1027 "the chain of group $group gives the loads $value_low and $value_high for a driver at 0 and 1"
    }
    foreach iterm $loads {
      reconnect $iterm $signal
    }
    lappend changed_pins {*}$loads

    # Spare flop
    set flop [dict get $spares $flop_spare]
    reconnect [$flop findITerm D] $source_net
    lappend used [list $group $area [$flop getName] [[$flop getMaster] getName] "D from [$source getName]"]
    lappend changed_pins {*}[loads_of $source_net]
    foreach key {{tiehi 0} {tielo 0}} {
      set inst [dict get $spares $key]
      lappend used [list $group $area [$inst getName] [[$inst getMaster] getName] "tie"]
    }
  }
}
foreach item $used {
  lassign $item group area cell master role
  utl::info FLW 1028 "$group ($area): $cell $master, $role"
}

# ROUTE
# Only the nets whose pins changed lose their wires; every cell and fill cell stays in place.
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1029 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_8_$eco_name.rpt

set drc_report $::env(REPORTS_DIR)/8_${eco_name}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1

proc net_wires_destroyed { names } {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Nets that a router message names, by net or by pin
proc nets_in_message { message } {
  set names [dict create]
  foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
    set word [string trimright [regsub {^net:} $word ""] .]
    set net [$::block findNet $word]
    if { $net eq "NULL" && [string first / $word] > 0 } {
      set iterm [$::block findITerm $word]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

proc report_violations { path } {
  set count 0
  set nets [dict create]
  if { [file exists $path] } {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr count
      }
      foreach name [regexp -all -inline {net:\S+} $line] {
        dict set nets [string range $name 4 end] 1
      }
    }
    close $file
  }
  list $count [dict keys $nets]
}

# A pin without an access point can stop the route on a net that was not touched, and the route
# can end with violations. Those nets lose their wires as well and are routed again.
set routed 0
for { set round 1 } { $round <= 3 && !$routed } { incr round } {
  file delete -force $drc_report
  if { [catch { detailed_route {*}$route_args } message] } {
    set nets [nets_in_message $message]
    if { [llength $nets] == 0 } {
      utl::error FLW 1030 "detailed route stopped and named no net: $message"
    }
    utl::warn FLW 1031 "route round $round stopped on [llength $nets] nets ([lindex [split $message "\n"] 0]), their wires removed"
    net_wires_destroyed $nets
    continue
  }
  lassign [report_violations $drc_report] count nets
  if { $count == 0 } {
    set routed 1
  } elseif { [llength $nets] == 0 } {
    utl::error FLW 1032 "$count routing violations in $drc_report name no net"
  } else {
    utl::warn FLW 1033 "route round $round left $count violations on [llength $nets] nets, their wires removed"
    net_wires_destroyed $nets
  }
}
if { !$routed } {
  utl::error FLW 1034 "routing violations remain after three rounds, see $drc_report"
}

# ROUTING CHECKS
# Antenna repair would add cells, so any antenna violation stops the change.
set check_report $::env(REPORTS_DIR)/8_${eco_name}_check.rpt
detailed_route -check_only -output_drc $check_report
lassign [report_violations $check_report] check_count check_nets
set wiring_faults [check_wiring]
set antennas [check_antennas]
if { $check_count > 0 || $wiring_faults > 0 || $antennas > 0 } {
  utl::error FLW 1035 "after the route: $check_count routing violations ($check_report), $wiring_faults wiring faults, $antennas antenna violations"
}

# CELLS AFTER
set cells_after [snapshot]
set moved {}
dict for {name state} $cells_before {
  if { ![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state } {
    lappend moved $name
  }
}
if { [dict size $cells_after] != [dict size $cells_before] || [llength $moved] > 0 } {
  utl::error FLW 1036 "cells changed: [dict size $cells_before] before, [dict size $cells_after] after, [llength $moved] removed, moved or changed ([lrange $moved 0 4])"
}
check_placement
utl::info FLW 1037 "[dict size $cells_after] cells, fill included, in their places as before"

# EXTRACTED TIMING AFTER
extract_and_read $spef_after
report_state "after the changes, on extracted wires"
foreach plan $plans {
  dict with plan {
    report_paths "after, net [$net getName] through the chain" [timer_pins $loads]
    report_paths "after, net [$source_net getName] with [[dict get $spares $flop_spare] getName]" [timer_pins [loads_of $source_net]]
    report_paths "after, [[dict get $spares $flop_spare] getName]/D" [get_pins [[dict get $spares $flop_spare] getName]/D]
  }
}
set misses [margin_misses [timer_pins $changed_pins]]
if { [llength $misses] > 0 } {
  utl::error FLW 1038 "[llength $misses] ends on changed paths under the margins, first: [lindex $misses 0]"
}
utl::info FLW 1039 "every changed path meets setup and the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins) at both corners"

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains $eco_name

# RESULT
set list [open $::env(RESULTS_DIR)/${eco_name}_spares.txt w]
puts $list "# group area cell master use"
foreach item $used {
  lassign $item group area cell master role
  puts $list "$group $area $cell $master $role"
}
close $list

source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
