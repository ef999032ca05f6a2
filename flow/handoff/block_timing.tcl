# The routed block's own timing at its ports, the hand-off check's reference. The session extracts
# its own parasitics from the database and reads no file that the view writer made, except for the
# index values of the view's table axes and its pins' capacitance, which say where the tables are
# to be compared.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# The extraction reaches the timer through a SPEF of the session's own.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_BLOCK_SPEF)
read_spef $::env(HANDOFF_BLOCK_SPEF)

set out [open $::env(HANDOFF_BLOCK_TIMING) w]

# PORTS AGAINST AN IDEAL EDGE
# A timing view counts from the clock's edge at its port, so the source latency and the port
# budgets of the constraints are taken off. Each clock in turn gets every data port at 0 ps.
foreach clock [all_clocks] {
  unset_clock_latency -source $clock
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# {kind port check edge} -> the worst path end of each arc of one clock
proc arc_ends {clock inputs outputs} {
  set ends {}
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set found [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
        if {[llength $found]} {
          dict set ends [list input [get_full_name $port] $check $edge] [lindex $found 0]
        }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        set found [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
        if {[llength $found]} {
          dict set ends [list output [get_full_name $port] $check $edge] [lindex $found 0]
        }
      }
    }
  }
  return $ends
}

# The arc as a view gives it: setup and hold against the clock's delay to the register, the
# arrival at an output
proc arc_value {key end} {
  lassign $key kind port check edge
  switch $check {
    setup { set arc [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}] }
    hold { set arc [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}] }
    default { set arc [$end data_arrival_time] }
  }
  return [format %.2f [sta::time_sta_ui $arc]]
}

# The cell and pins of each step of the path from one output of a cell to another output of
# the same cell
proc output_steps {end} {
  set steps {}
  set pins [[$end path] pins]
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set later [lindex $pins [expr {$i - 1}]]
    set earlier [lindex $pins $i]
    if {[$later is_top_level_port] || [$earlier is_top_level_port]} continue
    if {[get_full_name [$later instance]] ne [get_full_name [$earlier instance]]} continue
    if {[get_property [get_pins [get_full_name $later]] direction] ne "output"} continue
    if {[get_property [get_pins [get_full_name $earlier]] direction] ne "output"} continue
    lappend steps "[get_full_name [$earlier instance]] [get_name [get_lib_cells -of_objects [$earlier instance]]] [get_name [$earlier port]]->[get_name [$later port]]"
  }
  return $steps
}

# CLOCK LATENCY
# Earliest and latest rising edge at a register, without the OCV derates, as the view gives it.
proc latencies {out} {
  foreach clock [all_clocks] {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$earliest eq ""} {
      error "block_timing: no register of [get_name $clock] has a clock arrival"
    }
    puts $out "latency [get_name $clock] min [format %.2f $earliest]"
    puts $out "latency [get_name $clock] max [format %.2f $latest]"
  }
}

# The latency first, with no port setting and without the derates
set derates {}
set sdc [open $::env(HANDOFF_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derates $line }
}
close $sdc

unset_timing_derate
latencies $out
foreach line $derates { eval $line }

set through {}
# ENDS OF THE TABLE AXES
# Each arc once more at the first and last index of each axis of the view's tables, with the
# ports' transitions and the outputs' loads set to those indices: the clock's transition, and the
# data pin's transition or the output's load, which in the view counts the pin's own capacitance.
# As in the view, the checks keep the constraints' derates and the clock-to-output arrivals are
# taken without them. The view is read only for its axes.
set file [open $::env(HANDOFF_VIEW)]
set templates {}
set axes {}
set template ""
set pin ""
set capacitance {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne ""} {
    if {[regexp {^\s*variable_(\d) : (\w+);} $line -> n variable]} {
      dict set templates $template $n variable $variable
    } elseif {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> n values]} {
      dict set templates $template $n values [split $values ,]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set template ""
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {$pin ne "" && ![dict exists $capacitance $pin] && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value]} {
    dict set capacitance $pin $value
  } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {$pin ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table used]} {
    foreach n {1 2} {
      if {![dict exists $templates $used $n variable]} continue
      set variable [dict get $templates $used $n variable]
      set values [dict get $templates $used $n values]
      if {$variable in {related_pin_transition input_net_transition}} {
        dict lappend axes $related [list $variable $values]
      } else {
        dict lappend axes $pin [list $variable $values]
      }
    }
  }
}
close $file

proc axis_end {axes name variable end} {
  set values {}
  if {[dict exists $axes $name]} {
    foreach item [dict get $axes $name] {
      lassign $item key list
      if {$key eq $variable} { lappend values {*}$list }
    }
  }
  if {![llength $values]} { return "" }
  return [expr {$end ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

foreach kind {input output} {
  if {$kind eq "input"} {
    set clock_variable related_pin_transition
    set other_variable constrained_pin_transition
    set ports $inputs
    foreach line $derates { eval $line }
  } else {
    set clock_variable input_net_transition
    set other_variable total_output_net_capacitance
    set ports $outputs
    unset_timing_derate
  }
  foreach point {{0 0} {0 1} {1 0} {1 1}} {
    lassign $point clock_end other_end
    set at {}
    foreach clock [all_clocks] {
      set value [axis_end $axes [get_name $clock] $clock_variable $clock_end]
      if {$value eq ""} continue
      set_input_transition $value [get_property $clock sources]
      dict set at [get_name $clock] $value
    }
    foreach port $ports {
      set name [get_full_name $port]
      set value [axis_end $axes $name $other_variable $other_end]
      if {$value eq ""} continue
      if {$kind eq "input"} {
        set_input_transition $value $port
      } else {
        if {![dict exists $capacitance $name]} {
          error "block_timing: no capacitance of $name in the view"
        }
        set_load [expr {max(0.0, $value - [dict get $capacitance $name])}] $port
      }
      dict set at $name $value
    }
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      if {![dict exists $at $clock_name]} continue
      set_input_delay 0 -clock $clock $inputs
      set_output_delay 0 -clock $clock $outputs
      dict for {key end} [arc_ends $clock [expr {$kind eq "input" ? $ports : {}}] [expr {$kind eq "output" ? $ports : {}}]] {
        lassign $key - port check edge
        if {![dict exists $at $port]} continue
        puts $out "corner $kind $port $clock_name $check $edge [dict get $at $clock_name] [dict get $at $port] [arc_value $key $end]"
        foreach step [output_steps $end] {
          dict set through [list $kind $port $clock_name $check $edge] "corner $clock_end $other_end" $step
        }
      }
      unset_input_delay -clock $clock $inputs
      unset_output_delay -clock $clock $outputs
    }
  }
}

# The operating point last, with the derates back
foreach line $derates { eval $line }
# OPERATING POINT
# The check's operating point (scripts/handoff/operating_point.py): the transition that the
# constraints' driving cell gives into their port load, at every input, and that load at every
# port. The check's top session sets the same at the top's ports.
set file [open $::env(HANDOFF_OPERATING)]
set operating {}
foreach line [split [read $file] \n] {
  if {[regexp {^transition ([0-9.]+) ([0-9.]+)$} $line -> rise fall]} {
    dict set operating transition [list $rise $fall]
  } elseif {[regexp {^load ([0-9.]+)$} $line -> load]} {
    dict set operating load $load
  }
}
close $file
if {![dict exists $operating transition] || ![dict exists $operating load]} {
  error "block_timing: no transition or load in $::env(HANDOFF_OPERATING)"
}
lassign [dict get $operating transition] rise fall
set_input_transition -rise $rise [all_inputs]
set_input_transition -fall $fall [all_inputs]
set_load [dict get $operating load] [all_outputs]
puts $out "operating transition $rise $fall"
puts $out "operating load [dict get $operating load]"

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  dict for {key end} [arc_ends $clock $inputs $outputs] {
    lassign $key kind port check edge
    puts $out "$kind $port $clock_name $check $edge [arc_value $key $end]"
    foreach step [output_steps $end] {
      dict set through [list $kind $port $clock_name $check $edge] operating $step
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Each arc whose worst path passed from one output of a cell to another, at the operating point
# or at an end of the axes
dict for {key where} $through {
  dict for {point step} $where {
    puts $out "through [join $key { }] at $point: $step"
  }
}

close $out
