foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set out [open $::env(HANDOFF_BLOCK_TIMING) w]

# PORTS AGAINST AN IDEAL EDGE
# A timing view counts from the clock's edge at its port, so the source latency and the port
# budgets of the constraints are taken off. Each clock in turn gets every data port at 0 ps.
set clock_ports {}
foreach clock [all_clocks] {
  unset_clock_latency -source $clock
  lappend clock_ports {*}[get_property $clock sources]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Setup and hold arcs: data delay and check against the clock's own delay to the register
  foreach port $inputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set arc [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        puts $out "input [get_full_name $port] $clock_name setup $edge [format %.2f [sta::time_sta_ui $arc]]"
      }
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set arc [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
        puts $out "input [get_full_name $port] $clock_name hold $edge [format %.2f [sta::time_sta_ui $arc]]"
      }
    }
  }

  # Clock to output, late and early
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {delay name} {max late min early} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
        if {[llength $ends]} {
          set arrival [[lindex $ends 0] data_arrival_time]
          puts $out "output [get_full_name $port] $clock_name $name $edge [format %.2f [sta::time_sta_ui $arrival]]"
        }
      }
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# CLOCK LATENCY
# Earliest and latest rising edge at a register, without the OCV derates, as the view gives it.
unset_timing_derate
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
close $out
