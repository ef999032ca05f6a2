source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_FUNC_ECO_START)
set block [ord::get_db_block]
set eco_name $::env(FLOW_VARIANT)

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_hold.tcl]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set hold_margin $::env(HOLD_SLACK_MARGIN)
set macro_hold_margin 20
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sram_pins $iterm
      }
    }
  }
}
if { [llength $sram_pins] == 0 } {
  utl::error FLW 980 "found no SRAM input pins"
}

# SPARE CELLS
# Spare gates drive nothing, so the patch could take them for dead logic. Spares are locked in
# their sites, and the patch may neither remove nor reconnect one.
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    dict set spare_cells [$inst getName] 1
  }
}
utl::info FLW 991 "[dict size $spare_cells] spare cells locked"

# Each corner reads the one extraction, as sign-off's corners do.
proc extract_and_read { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_misses { margin } {
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $ends]
}

# Ends on SRAM pins under the wider margin, and every end under the common one
proc all_hold_misses { } {
  set ends {}
  foreach end [hold_misses $::macro_hold_margin] {
    set iterm [$::block findITerm $end]
    if { $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] } {
      dict set ends $end 1
    }
  }
  foreach end [hold_misses $::hold_margin] {
    dict set ends $end 1
  }
  return [dict keys $ends]
}

proc worst_slack { side corner {pins {}} } {
  set worst ""
  if { $pins eq "" } {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -corner $corner -to $pins -group_path_count 100 -endpoint_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc sram_pin_objects { } {
  set pins {}
  foreach iterm $::sram_pins {
    lappend pins [get_pins [$iterm getName]]
  }
  return $pins
}

proc report_state { label } {
  set pins [sram_pin_objects]
  foreach corner $::env(CORNERS) {
    utl::info FLW 981 [format "%s, %s corner: worst setup slack %.2f ps, worst hold slack %.2f ps, at SRAM inputs %.2f ps" \
      $label $corner [worst_slack max $corner] [worst_slack min $corner] [worst_slack min $corner $pins]]
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -corner fast -to $pins -digits 1
}

proc pin_count { net } {
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }
}

# Cells as they stand, so that only new and resized cells move and only their nets are routed again
proc snapshot { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [pin_count $net]
  }
  return [list $cells $pins]
}

source [file join [file dirname [info script]] spare_padding.tcl]

proc legalize_new_cells { before } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    }
  }
  spare_padding::add $::block
  detailed_placement
  spare_padding::remove $::block
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
}

proc destroy_touched_wires { before pins_before } {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {SIGNAL CLOCK}
         && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [pin_count $net]) } {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

proc route_changes { stage } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_args OR_SEED -or_seed 1
  detailed_route {*}$route_args
  if { [check_antennas] > 0 } {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# PATCH COMMANDS
# The patch file is written by scripts/eco/cone_patch.py and calls these in order: new cells with
# their inputs on nets that exist by then, the changed pins moved to the new nets, then the cells
# and nets that nothing reads any more.
proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_add_cell { name master output_pin output_net args } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm $output_pin] connect [eco_net $output_net]
  foreach {pin net} $args {
    if { [$::block findNet $net] eq "NULL" } {
      utl::error FLW 982 "$name/$pin: no net $net"
    }
    [$inst findITerm $pin] connect [$::block findNet $net]
  }
  lappend ::eco_new_cells $inst
}

proc spare_guard { name } {
  if { [dict exists $::spare_cells $name] } {
    utl::error FLW 992 "the patch changes spare cell $name"
  }
}

proc eco_reconnect { inst_name pin old_net new_net } {
  spare_guard $inst_name
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  if { [$iterm getNet] ne [$::block findNet $old_net] } {
    utl::error FLW 983 "$inst_name/$pin is on [[$iterm getNet] getName], not $old_net"
  }
  $iterm disconnect
  $iterm connect [$::block findNet $new_net]
}

proc eco_remove_cell { name } {
  spare_guard $name
  lappend ::eco_removed_cells $name
  odb::dbInst_destroy [$::block findInst $name]
}

proc eco_remove_net { name } {
  set net [$::block findNet $name]
  if { $net ne "NULL" && [pin_count $net] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Each new cell starts at the middle of its loads and of its inputs' drivers that are placed, root
# side first, so that a chain of new cells grows from the pin it feeds back towards its sources.
proc place_near_connections { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } {
        continue
      }
      if { [$iterm isOutputSignal] == [$other isOutputSignal] } {
        continue
      }
      lassign [$other getAvgXY] found x y
      if { !$found } {
        set box [$other_inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 984 "[$inst getName] connects no placed cell"
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# TIMING BEFORE
extract_and_read $::env(RESULTS_DIR)/7_${eco_name}_before.spef
report_state "start layout on extracted wires"

# EDIT POINTS
# The root file gives one INSTANCE/PIN a line, the instance as a regular expression. The cones at
# those pins are compared with the new RTL's netlist, in which registers keep their names.
set roots {}
set root_file [open $::env(LAYOUT_FUNC_ECO_ROOTS)]
foreach line [split [read $root_file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend roots --root $line
  }
}
close $root_file
if { [llength $roots] == 0 } {
  utl::error FLW 993 "no root pins in $::env(LAYOUT_FUNC_ECO_ROOTS)"
}

set start_netlist $::env(RESULTS_DIR)/7_${eco_name}_start.v
write_verilog $start_netlist
set patch $::env(RESULTS_DIR)/7_${eco_name}_patch.tcl
exec {*}$::env(LAYOUT_FUNC_ECO_PATCHER) --old $start_netlist --new $::env(LAYOUT_FUNC_ECO_NETLIST) \
  --liberty {*}$::env(LAYOUT_FUNC_ECO_LIBERTY) {*}$roots --keep {spare_.*} --prefix $eco_name \
  --work $::env(RESULTS_DIR)/7_${eco_name}_queries --tcl $patch --report $::env(REPORTS_DIR)/7_${eco_name}_patch.txt \
  >@ stdout 2>@ stderr

# FUNCTIONAL CHANGE
remove_fillers
lassign [snapshot] before pins_before
global_route -start_incremental
set ::eco_new_cells {}
set ::eco_removed_cells {}
source $patch
global_connect
foreach inst [lreverse $::eco_new_cells] {
  place_near_connections $inst
}
legalize_new_cells $before

# The start cells are held as they are while repair sizes and buffers the new cells' nets, whose
# synthesized sizes assumed shorter wires. Each start cell then gets its own flag back, so spare
# gates stay do-not-touch.
set start_flags [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    dict set start_flags [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -verbose
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin 0 -verbose
}
dict for {name flag} $start_flags {
  [$block findInst $name] setDoNotTouch $flag
}
legalize_new_cells $before
set rerouted [destroy_touched_wires $before $pins_before]
utl::info FLW 985 "[llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed, $rerouted nets to route again"
route_changes 7_${eco_name}

# HOLD
extract_and_read $::env(RESULTS_DIR)/7_${eco_name}_patched.spef
report_state "after the functional change, on extracted wires"
set hold_ends [all_hold_misses]
utl::info FLW 986 "[llength $hold_ends] ends under the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins)"

# Routing the buffers moves wires beside them, which can take other SRAM pins under their margin,
# so the repair runs again until no end is left or the third round.
for { set hold_round 1 } { $hold_round <= 3 && [llength $hold_ends] > 0 } { incr hold_round } {
  remove_fillers
  lassign [snapshot] before pins_before
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}[env_var_or_empty LAYOUT_ECO_HOLD_ARGS] -verbose

  # repair_timing can leave a few ends; each gets a buffer of its own in front of its pin.
  set hold_cell BUFx2_ASAP7_75t_R
  for { set round 1 } { $round <= 3 } { incr round } {
    set left [all_hold_misses]
    if { [llength $left] == 0 } {
      break
    }
    foreach end $left {
      set load [get_pins -quiet $end]
      if { $load eq "" } {
        set load [get_ports $end]
      }
      insert_buffer -buffer_cell $hold_cell -load_pins $load -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold_net
    }
    utl::info FLW 987 "round $round: [llength $left] ends given a $hold_cell each"
  }
  legalize_new_cells $before
  set rerouted [destroy_touched_wires $before $pins_before]
  utl::info FLW 988 "[expr { [llength [$block getInsts]] - [dict size $before] }] hold buffers added, $rerouted nets to route again"
  route_changes 7_${eco_name}_hold_$hold_round
  extract_and_read $::env(RESULTS_DIR)/7_${eco_name}_hold_$hold_round.spef
  report_state "after hold round $hold_round, on extracted wires"
  set hold_ends [all_hold_misses]
}

# TIMING AFTER
check_placement
if { [llength $hold_ends] > 0 } {
  utl::error FLW 989 "[llength $hold_ends] ends under the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins) after the ECO: [lrange $hold_ends 0 9]"
}
utl::info FLW 990 "every end meets the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins) after the ECO"

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains $eco_name

# The final report times against the constraints as written.
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
