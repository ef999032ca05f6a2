source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_hold.tcl]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set hold_margin $::env(HOLD_SLACK_MARGIN)
# Into SRAM pins sign-off read hold up to 5.1 ps below this extraction (5.8 ps against at least
# 10.9 at FF on a bank's write data, release 1.1's first layout), so those ends keep a wider margin.
set macro_hold_margin 20
set spef_before $::env(RESULTS_DIR)/7_eco_before.spef
set spef_after $::env(RESULTS_DIR)/7_eco_after.spef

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

proc worst_slack { side corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The final report times against the constraints as written.
proc write_result { } {
  source $::env(LAYOUT_FLOW_SDC)
  set_propagated_clock [all_clocks]
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

proc pin_count { net } {
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }
}

proc report_state { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 970 [format "%s, %s corner: worst setup slack %.2f ps, worst hold slack %.2f ps" \
      $label $corner [worst_slack max $corner] [worst_slack min $corner]]
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# EXTRACTED TIMING
extract_and_read $spef_before
report_state "routed design on extracted wires"
set hold_ends [all_hold_misses]
set limit_misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
set setup_miss [expr { [sta::worst_slack_cmd max] < 0 }]
utl::info FLW 971 "[llength $hold_ends] ends under the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins), $limit_misses pins over a slew or load limit, setup [expr { $setup_miss ? "missed" : "met" }]"

if { [llength $hold_ends] == 0 && $limit_misses == 0 && !$setup_miss } {
  utl::info FLW 972 "nothing to fix: the routed design is written out unchanged"
  write_result
  exit
}

# CELLS BEFORE
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pin_count $net]
}

# REPAIR
# Only the ends under the margin are to be padded. A tool whose hold repair also pads ends that
# meet the margin gets the option that stops it in LAYOUT_ECO_HOLD_ARGS.
global_route -start_incremental
if { $limit_misses > 0 } {
  repair_design_helper
}
repair_timing -hold -hold_margin $hold_margin {*}[env_var_or_empty LAYOUT_ECO_HOLD_ARGS] -verbose
if { $setup_miss } {
  repair_timing -setup -setup_margin 0 -verbose
}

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
    insert_buffer -buffer_cell $hold_cell -load_pins $load -buffer_name eco_hold -net_name eco_hold_net
  }
  utl::info FLW 973 "round $round: [llength $left] ends given a $hold_cell each"
}

# LEGALIZE
# Cells that the repair left as they were are locked, so only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] spare_padding.tcl]
spare_padding::add $block
detailed_placement
spare_padding::remove $block
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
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
# Nets that lost a pin to a removed cell
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {SIGNAL CLOCK} && [dict exists $pins_before $name]
       && [dict get $pins_before $name] != [pin_count $net] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "[expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets to route again"

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# EXTRACTED TIMING AFTER
extract_and_read $spef_after
report_state "after the changes, on extracted wires"
set left [llength [all_hold_misses]]
if { $left > 0 } {
  utl::warn FLW 976 "$left ends still under the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins) after the changes"
} else {
  utl::info FLW 975 "every end meets the hold margin of $hold_margin ps ($macro_hold_margin ps on SRAM pins) after the changes"
}

source [file join [file dirname [info script]] scan_check.tcl]
check_scan_chains eco
write_result
