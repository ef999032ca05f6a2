source isolation.tcl

# The views lie in the working folder; the reading goes to reading.txt.
set corner $::env(HANDOFF_CORNER)
set scratch top_scratch
file mkdir $scratch

foreach lef $::env(HANDOFF_TECH_LEFS) {
  read_lef $lef
}
read_lef dcmp.lef
read_liberty dcmp_$corner.lib

# TEST TOP
# Two copies, each pin on a top port of its own: west_NAME and east_NAME.
set master [[ord::get_db] findMaster dcmp]
if {$master eq "NULL"} {
  error "top_read: the LEF has no macro dcmp"
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set buses $base [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction -1 -1]
  }
}
set copies {west east}
set declarations {}
set instances {}
foreach copy $copies {
  set connections {}
  dict for {base entry} $buses {
    lassign $entry direction low high
    set range [expr {$low < 0 ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range${copy}_$base;"
    lappend connections "    .$base\(${copy}_$base\)"
  }
  lappend instances "  dcmp u_$copy (\n[join $connections ",\n"]\n  );"
}
set ports [lmap copy $copies { join [lmap base [dict keys $buses] { string cat $copy _ $base }] ", " }]
set netlist [file join $scratch top_$corner.v]
set file [open $netlist w]
puts $file "module dcmp_pair ([join $ports ", "]);"
puts $file [join $declarations \n]
puts $file [join $instances \n]
puts $file "endmodule"
close $file
read_verilog $netlist
link_design dcmp_pair

# FLOORPLAN
# The copies stand side by side above a channel for the switch, the east one mirrored.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20
set channel 40
set die_width [expr {3 * $margin + 2 * $width}]
set die_height [expr {2 * $margin + $channel + $height}]
initialize_floorplan -site $::env(HANDOFF_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]]
source $::env(HANDOFF_TRACKS)

# place_macro moves each copy to the nearest position that puts its pins on the tracks. The
# check's bad run places them exactly where asked instead.
set exact [expr {[info exists ::env(HANDOFF_PLACE_EXACT)] ? "-exact" : ""}]
set bottom [expr {$margin + $channel}]
place_macro -macro_name u_west -location [list $margin $bottom] -orientation R0 {*}$exact
place_macro -macro_name u_east -location [list [expr {2 * $margin + $width}] $bottom] -orientation MY {*}$exact

set out [open reading.txt w]
puts $out $isolation
foreach copy $copies {
  set inst [$block findInst u_$copy]
  lassign [$inst getLocation] x y
  puts $out "placed u_$copy [$inst getOrient] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
}

# PINS ON THE TRACKS
# A pin on a vertical layer needs its centre on an x track of that layer, one on a horizontal
# layer on a y track.
set grids {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  dict set grids $layer x [lsort -unique -integer [$grid getGridX]]
  dict set grids $layer y [lsort -unique -integer [$grid getGridY]]
}
foreach copy $copies {
  set inst [$block findInst u_$copy]
  set south {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set axis x
      set at $centre_x
    } else {
      set axis y
      set at $centre_y
    }
    set layer_name [$layer getName]
    set on_track [expr {[dict exists $grids $layer_name] && [lsearch -sorted -integer [dict get $grids $layer_name $axis] $at] >= 0}]
    if {!$on_track} {
      puts $out "off_track u_$copy [$mterm getName] $layer_name $axis [format %.3f [expr {$at / double($dbu)}]]"
    }
    if {[$box yMin] == [[$inst getBBox] yMin]} {
      lappend south [list $centre_x [$mterm getName]]
    }
  }
  puts $out "south u_$copy [join [lmap pin [lsort -integer -index 0 $south] { lindex $pin 1 }]]"
}

# TIMING
# The block's clocks and OCV derates from its constraints, and at the top's ports the check's
# operating point (operating_CORNER.txt): the transition that the constraints' driving cell gives
# into their port load, at every input, and that load. Data at the top ports at 0 ps against the
# clock's edge at its port, so that each arc is read as the view gives it.
set sdc [open dcmp_$corner.sdc]
set sdc_lines [split [read $sdc] \n]
close $sdc
set clocks {}
foreach line $sdc_lines {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)(?:\s+-waveform\s+\{[^\}]*\})?\s+\[get_ports\s+(\S+)\]} $line -> name period port]} {
    dict set clocks $name [list $period $port]
  } elseif {[regexp {^\s*set_timing_derate\s+-(early|late)\s+\S+\s+-(cell_delay|net_delay)\s*$} $line]} {
    eval $line
  }
}
set file [open operating_$corner.txt]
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
  error "top_read: no transition or load in operating_$corner.txt"
}
lassign [dict get $operating transition] rise fall
set_input_transition -rise $rise [all_inputs]
set_input_transition -fall $fall [all_inputs]
set_load [dict get $operating load] [all_outputs]
puts $out "operating transition $rise $fall"
puts $out "operating load [dict get $operating load]"
if {![dict size $clocks]} {
  error "top_read: no clock in dcmp_$corner.sdc"
}
proc arc_lines {out copy clocks {prefix ""} {kinds {input output}}} {
  set clock_ports {}
  dict for {name entry} $clocks {
    lappend clock_ports ${copy}_[lindex $entry 1]
  }
  set inputs [lmap port [get_ports -filter "direction == input" ${copy}_*] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
  }]
  set outputs [get_ports -filter "direction == output" ${copy}_*]
  dict for {name entry} $clocks {
    set clock [get_clocks ${copy}_$name]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach pin [get_pins u_$copy/*] {
      set pin_name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      foreach edge {rise fall} {
        if {$direction eq "input" && "input" in $kinds} {
          foreach {delay check} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_to $pin -path_delay $delay] {
              if {[get_name [get_property $end endpoint_clock]] ne "${copy}_$name"} continue
              if {$check eq "setup"} {
                set arc [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
              } else {
                set arc [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
              }
              puts $out "${prefix}input u_$copy $pin_name $name $check $edge [format %.2f [sta::time_sta_ui $arc]]"
            }
          }
        } elseif {$direction eq "output" && "output" in $kinds} {
          set port [get_ports ${copy}_$pin_name]
          foreach {delay label} {max late min early} {
            foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay] {
              puts $out "${prefix}output u_$copy $pin_name $name $label $edge [format %.2f [sta::time_sta_ui [$end data_arrival_time]]]"
            }
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}
foreach copy $copies {
  dict for {name entry} $clocks {
    lassign $entry period port
    create_clock -name ${copy}_$name -period $period [get_ports ${copy}_$port]
  }
}
set_propagated_clock [all_clocks]
foreach copy $copies {
  arc_lines $out $copy $clocks
}

# IDEAL CLOCKS
# The clock-to-output arcs once more with ideal clocks, to show how far they move where a top
# forgets to propagate the block's clocks.
unset_propagated_clock [all_clocks]
foreach copy $copies {
  arc_lines $out $copy $clocks "ideal " output
}
close $out
