lassign $argv dir rtl_top pin_order top_dir block_dir database
set corners {ss tt ff}
set timed_corners {ss tt ff}
set modes {func shift}
set views [list dcmp.gds dcmp.lef dcmp.v south_pin_order.txt]
foreach corner $corners {
  lappend views dcmp_$corner.lib dcmp_$corner.spef dcmp_$corner.sdc dcmp_shift_$corner.sdc
}
proc sdc_name {mode corner} {
  return dcmp_[expr {$mode eq "shift" ? "shift_" : ""}]$corner.sdc
}
set passed 0
set failed 0

proc report {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# {name direction} of each bit, from the ports of the top module's header
proc rtl_ports {path} {
  set text [slurp $path]
  if {![regexp {module\s+dcmp\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\(((?:[^()]|\([^()]*\))*)\)\s*;} $text -> header]} {
    error "no module dcmp header in $path"
  }
  regsub -all {//[^\n]*} $header {} header
  set ports {}
  foreach item [split $header ,] {
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*$} $item -> direction msb lsb name]} {
      error "can't read the port '[string trim $item]' of $path"
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

# signal pins {name direction}, supply pins {name {layers}}, and the OBS layers
proc lef_macro {path} {
  set signals {}
  set supplies {}
  set blocked {}
  set pin ""
  set in_obs 0
  foreach line [split [slurp $path] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
      set direction ""
      set layers {}
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer ni $layers} { lappend layers $layer }
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[regsub -all {[][\\]} $pin {\\&}]\\s*$" $line]} {
      if {$use in {POWER GROUND}} {
        dict set supplies $pin $layers
      } else {
        dict set signals $pin [list [string tolower $direction] $layers]
      }
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend blocked $layer
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
  }
  return [list $signals $supplies $blocked]
}

# {name direction} of the signal pins of cell dcmp, with bus members by their own names
proc liberty_pins {path} {
  set text [slurp $path]
  if {![regexp {\n\s*cell\s*\(\s*"?dcmp"?\s*\)} $text]} {
    error "no cell dcmp in $path"
  }
  set pins {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    } elseif {$name ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $name $direction
      set name ""
    }
  }
  return $pins
}

# Through buffers and inverters, up to eight deep, to a scan input
# Hold repair can put a long buffer chain on a scan input (nine buffers on scan_in[15] in release
# 1.6), so the bound on the depth only stops a walk that would never end.
proc reaches_scan_flop {netlist net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[string first ".SI($net)" $netlist] >= 0} { return 1 }
      set at 0
      while {[set at [string first ".A($net)" $netlist $at]] >= 0} {
        set end [string first ";" $netlist $at]
        if {[regexp {\.Y\(([^()]+)\)} [string range $netlist $at $end] -> out]} { lappend next $out }
        set at $end
      }
    }
    set nets $next
  }
  return 0
}

proc compare {name expected found what_expected what_found} {
  set missing [lsort [lmap key [dict keys $expected] { expr {[dict exists $found $key] ? [continue] : $key} }]]
  set extra [lsort [lmap key [dict keys $found] { expr {[dict exists $expected $key] ? [continue] : $key} }]]
  set turned [lsort [lmap key [dict keys $expected] {
    expr {[dict exists $found $key] && [lindex [dict get $found $key] 0] ne [lindex [dict get $expected $key] 0] ? $key : [continue]}
  }]]
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    set detail {}
    if {[llength $missing]} { lappend detail "missing from $what_found: [lrange $missing 0 9]" }
    if {[llength $extra]} { lappend detail "not in $what_expected: [lrange $extra 0 9]" }
    if {[llength $turned]} { lappend detail "other direction: [lrange $turned 0 9]" }
    report 0 $name [join $detail {; }]
  } else {
    report 1 $name "[dict size $found] pins as in $what_expected"
  }
}

# VIEWS PRESENT
set present {}
foreach view [concat $views manifest.txt] {
  set path [file join $dir $view]
  if {![file isfile $path]} {
    report 0 view "$view is missing"
  } elseif {[file size $path] == 0} {
    report 0 view "$view is empty"
  } else {
    lappend present $view
  }
}
if {[llength $present] == [llength $views] + 1} {
  report 1 views "[llength $present] files, none empty"
}

# MANIFEST
if {"manifest.txt" in $present} {
  set listed {}
  set commit ""
  foreach line [split [slurp [file join $dir manifest.txt]] \n] {
    if {[regexp {^commit ([0-9a-f]{40})} $line -> commit]} continue
    if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum view]} { dict set listed $view $sum }
  }
  report [expr {$commit ne ""}] manifest_commit [expr {$commit ne "" ? $commit : "no commit line"}]
  set named [regexp -inline -line {^database (\S+)} [slurp [file join $dir manifest.txt]]]
  set named [lindex $named 1]
  report [expr {$named ne "" && $named eq $database}] manifest_database \
    [expr {$named eq "" ? "no database line" : "views written from $named[expr {$named eq $database ? "" : ", but the check was given $database"}]"}]
  set wrong {}
  foreach view $views {
    if {![dict exists $listed $view]} {
      lappend wrong "$view not listed"
    } elseif {$view in $present && [lindex [exec sha256sum [file join $dir $view]] 0] ne [dict get $listed $view]} {
      lappend wrong "$view changed"
    }
  }
  report [expr {![llength $wrong]}] manifest_sums [expr {[llength $wrong] ? [join $wrong {, }] : "[dict size $listed] sums match"}]
}

# ABSTRACT AGAINST THE RTL
set rtl [rtl_ports $rtl_top]
set rtl_pins [dict map {name direction} $rtl { list $direction }]
if {"dcmp.lef" in $present} {
  lassign [lef_macro [file join $dir dcmp.lef]] lef_signals lef_supplies lef_blocked
  compare lef_pins $rtl_pins $lef_signals "the RTL" "the LEF"
  set shapeless [lsort [lmap {name entry} $lef_signals { expr {[llength [lindex $entry 1]] ? [continue] : $name} }]]
  report [expr {![llength $shapeless]}] lef_shapes [expr {[llength $shapeless] ? "no shape: [lrange $shapeless 0 9]" : "every signal pin has a shape"}]
  foreach supply {VDD VSS} {
    set layers [expr {[dict exists $lef_supplies $supply] ? [lsort [dict get $lef_supplies $supply]] : {}}]
    report [expr {$layers eq {M8 M9}}] lef_supply "$supply on [expr {[llength $layers] ? $layers : {no layer}}]"
  }
  report [expr {$lef_blocked eq {M1 M2 M3 M4 M5 M6 M7}}] lef_obstructions "layers $lef_blocked"
}

# TIMING VIEWS AGAINST THE ABSTRACT
if {[info exists lef_signals]} {
  foreach corner $corners {
    if {"dcmp_$corner.lib" ni $present} continue
    set lib_pins [dict map {name direction} [liberty_pins [file join $dir dcmp_$corner.lib]] { list $direction }]
    compare liberty_pins/$corner $lef_signals $lib_pins "the LEF" "dcmp_$corner.lib"
  }
}
set voltages {}
foreach corner $corners {
  if {"dcmp_$corner.lib" in $present && [regexp {nom_voltage\s*:\s*([0-9.]+)} [slurp [file join $dir dcmp_$corner.lib]] -> voltage]} {
    lappend voltages $voltage
  }
}
report [expr {[llength $voltages] == 3 && [lindex $voltages 0] < [lindex $voltages 1] && [lindex $voltages 1] < [lindex $voltages 2]}] \
  liberty_corners "nominal voltages $corners: $voltages"

# NETLIST
if {"dcmp.v" in $present} {
  set netlist [slurp [file join $dir dcmp.v]]
  set declared {}
  foreach {-> direction msb lsb name} [regexp -all -inline {\n\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $netlist] {
    if {$msb eq ""} {
      dict set declared $name [list $direction]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set declared "$name\[$bit\]" [list $direction]
    }
  }
  compare netlist_ports $rtl_pins $declared "the RTL" "the netlist"
  set unchained {}
  foreach name [dict keys $rtl] {
    if {[regexp {^scan_in\[\d+\]$} $name] && ![reaches_scan_flop $netlist $name]} { lappend unchained $name }
  }
  report [expr {![llength $unchained]}] netlist_scan [expr {[llength $unchained] ? "no scan flop on $unchained" : "every scan_in drives a scan flop"}]
}

# PARASITICS
foreach corner $corners {
  if {"dcmp_$corner.spef" ni $present} continue
  set file [open [file join $dir dcmp_$corner.spef]]
  set head [read $file 4096]
  close $file
  report [regexp {\*DESIGN "dcmp"} $head] spef/$corner "design dcmp in the header"
}

# CONSTRAINTS AND PIN ORDER
# Each constraint file must stand alone: every command is run in an interpreter that knows only
# the plain constraint commands and object queries, so that a file which reads, runs or sets
# anything else fails at that command.
proc plain_stub {args} {
  return ""
}
proc plain_fault {text} {
  set interp [interp create]
  foreach command [$interp eval {info commands}] {
    $interp hide $command
  }
  foreach command {create_clock set_clock_latency set_clock_uncertainty set_propagated_clock set_timing_derate
                   set_driving_cell set_load set_case_analysis set_input_delay set_output_delay
                   get_ports get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    $interp alias $command plain_stub
  }
  set number 0
  set first 0
  set command ""
  set fault ""
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} { set first $number }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {$interp eval $command}]} {
      set fault "line $first is no plain constraint: [string trim $command]"
      break
    }
    set command ""
  }
  if {$fault eq "" && [string trim $command] ne ""} {
    set fault "line $first starts a command that never ends"
  }
  interp delete $interp
  return $fault
}
foreach corner $corners {
  foreach mode $modes {
    set view [sdc_name $mode $corner]
    if {$view ni $present} continue
    set text [slurp [file join $dir $view]]
    set clocks {clk_core clk_lite}
    set found [lmap clock $clocks { expr {[regexp "create_clock\\s+-name\\s+$clock\\M" $text] ? $clock : [continue]} }]
    report [expr {$found eq $clocks}] sdc/$view "clocks $found"
    set fault [plain_fault $text]
    set count [llength [lmap line [split $text \n] { expr {[regexp {^\s*(#.*)?$} $line] ? [continue] : $line} }]]
    report [expr {$fault eq ""}] sdc_alone/$view [expr {$fault eq "" ? "$count plain constraints, nothing read, run or set" : $fault}]
  }
}
if {"south_pin_order.txt" in $present} {
  set order [slurp [file join $dir south_pin_order.txt]]
  report [expr {$order eq [slurp $pin_order]}] pin_order "the same as $pin_order"
  if {[info exists lef_signals]} {
    set unknown [lmap name [split $order \n] { expr {$name eq "" || [string match "#*" $name] || [dict exists $lef_signals $name] ? [continue] : $name} }]
    report [expr {![llength $unknown]}] pin_order_pins [expr {[llength $unknown] ? "not LEF pins: [lrange $unknown 0 9]" : "every listed pin is a LEF pin"}]
  }
}

# VIEWS AS A TOP READS THEM
# Each corner's LEF and Liberty were read in a session of their own with two copies placed,
# the east one mirrored (top_CORNER.txt). A mirrored copy must show the pin order reversed.
set order_pins [lmap name [split [slurp $pin_order] \n] { expr {$name eq "" || [string match "#*" $name] ? [continue] : $name} }]
set top_arcs {}
set ideal_arcs {}
set top_operating {}
set isolated {}
foreach corner $corners {
  set path [file join $top_dir top_$corner.txt]
  if {![file isfile $path]} {
    report 0 top/$corner "no reading of the views at $corner ($path)"
    continue
  }
  set placed {}
  set off_track {}
  set south {}
  foreach line [split [slurp $path] \n] {
    switch -- [lindex $line 0] {
      placed { dict set placed [lindex $line 1] [lrange $line 2 end] }
      isolation { lappend isolated $corner }
      off_track { lappend off_track "[lindex $line 1]/[lindex $line 2] [lindex $line 3] [lindex $line 4]=[lindex $line 5]" }
      south { dict set south [lindex $line 1] [lrange $line 2 end] }
      input - output {
        lassign $line kind copy pin clock check edge value
        dict set top_arcs $corner $copy [list $kind $pin $clock $check $edge] $value
      }
      ideal {
        lassign $line - kind copy pin clock check edge value
        dict set ideal_arcs $corner $copy [list $kind $pin $clock $check $edge] $value
      }
      operating { dict lappend top_operating $corner [string trim [string range $line 10 end]] }
      "" {}
      default { report 0 top/$corner "unread line: [string range $line 0 60]" }
    }
  }
  set orientations [lmap copy {u_west u_east} { expr {[dict exists $placed $copy] ? [lindex [dict get $placed $copy] 0] : "none"} }]
  report [expr {$orientations eq {R0 MY}}] top_placed/$corner \
    "[join [lmap {copy entry} $placed { string cat "$copy [lindex $entry 0] at ([lindex $entry 1], [lindex $entry 2])" }] {, }]"
  report [expr {![llength $off_track]}] top_tracks/$corner \
    [expr {[llength $off_track] ? "[llength $off_track] pins off the tracks: [lrange $off_track 0 3]" : "every signal pin of both copies on a track of its layer"}]
  set west_order [expr {[dict exists $south u_west] ? [dict get $south u_west] : {}}]
  set east_order [expr {[dict exists $south u_east] ? [dict get $south u_east] : {}}]
  report [expr {[llength $order_pins] && $west_order eq $order_pins && $east_order eq [lreverse $order_pins]}] top_south_order/$corner \
    "u_west (R0) [expr {$west_order eq $order_pins ? "keeps" : "breaks"}] the switch's order west to east, u_east (MY) [expr {$east_order eq [lreverse $order_pins] ? "reverses it" : "neither keeps nor reverses it"}]"
  if {![dict exists $top_arcs $corner]} {
    report 0 top_arcs/$corner "no arc was read"
  }
  report [expr {$corner in $isolated}] top_isolation/$corner \
    [expr {$corner in $isolated ? "read where the sign-off command's files, the project and its build are hidden" : "no isolation line in the reading"}]
}

# The routed block's own timing at one corner: {kind pin clock check edge} -> value at the
# operating point, the latencies, the operating point's constraints, the values at the ends of the
# view's axes ({arc} -> {{clock_value other_value} value}) and the arcs whose worst path passed from
# one output of a cell to another ({arc} -> {point step})
proc block_timing {path} {
  set arcs {}
  set latency {}
  set operating {}
  set ends {}
  set through {}
  foreach line [split [slurp $path] \n] {
    switch -- [lindex $line 0] {
      input - output { dict set arcs [lrange $line 0 4] [lindex $line 5] }
      latency { dict set latency [lindex $line 1] [lindex $line 2] [lindex $line 3] }
      operating { lappend operating [string trim [string range $line 10 end]] }
      corner {
        lassign $line - kind pin clock check edge clock_value other_value value
        dict set ends [list $kind $pin $clock $check $edge] [list $clock_value $other_value] $value
      }
      through {
        if {![regexp {^through (\S+ \S+ \S+ \S+ \S+) at ([^:]+): (.*)$} $line -> key point step]} {
          error "unread line in $path: [string range $line 0 60]"
        }
        dict set through $key $point $step
      }
      "" {}
      default { error "unread line in $path: [string range $line 0 60]" }
    }
  }
  return [list $arcs $latency $operating $ends $through]
}

# The tables of a view: {pin related type early table} -> {variable_1 index_1 variable_2 index_2
# rows}, and the arcs that its comments name as written in full
proc view_tables {text} {
  set templates {}
  set tables {}
  set full {}
  set template ""
  set pin ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*/\* full arc: (.*) \(([a-z, ]+)\) \*/$} $line -> arc reasons]} {
      dict set full $arc [split [string map {" " ""} $reasons] ,]
    } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne ""} {
      if {[regexp {^\s*variable_(\d) : (\w+);} $line -> n variable]} {
        dict set templates $template variable_$n $variable
      } elseif {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> n values]} {
        dict set templates $template index_$n [split $values ,]
      } elseif {[regexp {^\s*\}\s*$} $line]} {
        set template ""
      }
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
    } elseif {$table eq "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$table eq "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$table eq "" && [regexp {^\s*sdf_cond : } $line]} {
      set early 1
    } elseif {$table eq "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table used]} {
      set rows {}
    } elseif {$table ne "" && [regexp {"([^"]*)"} $line -> values]} {
      lappend rows [split $values ,]
    } elseif {$table ne "" && [regexp {^\s*\}\s*$} $line]} {
      set entry [expr {[dict exists $templates $used] ? [dict get $templates $used] : {}}]
      foreach n {1 2} {
        if {![dict exists $entry variable_$n]} {
          dict set entry variable_$n ""
          dict set entry index_$n {}
        }
      }
      dict set tables [list $pin $related $type $early $table] [list [dict get $entry variable_1] [dict get $entry index_1] \
        [dict get $entry variable_2] [dict get $entry index_2] $rows]
      set table ""
    }
  }
  return [list $tables $full]
}

# The view's value of an arc at the given clock and other value, where both are indices of its
# table, or an error text
proc view_at {tables arc clock_value other_value} {
  lassign $arc kind pin clock check edge
  if {$kind eq "input"} {
    set key [list $pin $clock [expr {$check eq "setup" ? "setup_rising" : "hold_rising"}] 0 ${edge}_constraint]
    set variables {related_pin_transition constrained_pin_transition}
  } else {
    set key [list $pin $clock rising_edge [expr {$check eq "early"}] cell_$edge]
    set variables {input_net_transition total_output_net_capacitance}
  }
  if {![dict exists $tables $key]} { return "no table" }
  lassign [dict get $tables $key] variable_1 index_1 variable_2 index_2 rows
  set at {}
  foreach variable $variables value [list $clock_value $other_value] {
    set position -1
    if {$variable eq $variable_1} {
      set index $index_1
    } elseif {$variable eq $variable_2} {
      set index $index_2
    } else {
      return "no axis $variable"
    }
    for {set i 0} {$i < [llength $index]} {incr i} {
      if {abs([lindex $index $i] - $value) < 0.001} { set position $i }
    }
    if {$position < 0} { return "$value is no index of $variable" }
    dict set at $variable $position
  }
  set i [expr {$variable_1 eq "" ? 0 : [dict get $at $variable_1]}]
  set j [expr {$variable_2 eq "" ? 0 : [dict get $at $variable_2]}]
  if {$variable_2 eq ""} {
    return [lindex $rows 0 $i]
  }
  return [lindex $rows $i $j]
}

# rise value of a clock pin's min or max_clock_tree_path at no input slew
proc liberty_latency {text clock type} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { return "" }
  set body [string range $text $start [string first "\n    \}\n" $text $start]]
  set at [string first "timing_type : ${type}_clock_tree_path;" $body]
  if {$at < 0 || ![regexp -start $at {cell_rise\(\w+\)\s*\{\s*values\("([^,"]+)} $body -> value]} { return "" }
  return [format %.2f $value]
}

# TIMING VIEWS AGAINST THE BLOCK
# Each arc that the top read must equal the routed block's own timing of the same path, with
# the same derates, within 2 ps. Rounding to 0.01 ps and the view's linear interpolation between
# its load points account for under 1 ps. 2 ps stays well under what the known faults of a view
# cost (25 ps for a driving cell counted into the arcs, the slow corner's clock-to-output in a
# fast view) and under the 4 to 6 ps by which flat timing at a top has read worse.
set tolerance 2.0
foreach corner $timed_corners {
  set path [file join $block_dir block_$corner.txt]
  if {![file isfile $path]} {
    report 0 block_arcs/$corner "no timing of the routed block at $corner ($path)"
    continue
  }
  lassign [block_timing $path] block_arcs block_latency block_operating block_ends block_through
  foreach copy {u_west u_east} {
    set read [expr {[dict exists $top_arcs $corner $copy] ? [dict get $top_arcs $corner $copy] : {}}]
    set missing {}
    set worst 0.0
    set worst_key ""
    set over 0
    dict for {key value} $block_arcs {
      if {![dict exists $read $key]} {
        lappend missing [join [lrange $key 1 4] /]
        continue
      }
      set difference [expr {[dict get $read $key] - $value}]
      if {abs($difference) > $tolerance} { incr over }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
      }
    }
    set extra [lmap key [dict keys $read] { expr {[dict exists $block_arcs $key] ? [continue] : [join [lrange $key 1 4] /]} }]
    set detail "[dict size $read] arcs against [dict size $block_arcs] of the block"
    if {[llength $missing]} { append detail ", [llength $missing] missing: [lrange $missing 0 3]" }
    if {[llength $extra]} { append detail ", [llength $extra] not in the block: [lrange $extra 0 3]" }
    if {$worst_key ne ""} {
      append detail ", [expr {$over ? "$over differ by more than $tolerance ps" : "all within $tolerance ps"}], worst [format %+.2f $worst] ps at [join [lrange $worst_key 1 4] /]"
    }
    report [expr {[dict size $read] && ![llength $missing] && ![llength $extra] && !$over}] arcs/$corner/$copy $detail
  }
  # Both sessions at the same operating point: the driving cell's transition into the port load
  # of the corner's constraints at every input, and that load
  set top_point [expr {[dict exists $top_operating $corner] ? [lsort [dict get $top_operating $corner]] : {}}]
  set block_point [lsort $block_operating]
  report [expr {[llength $block_point] == 2 && $top_point eq $block_point}] operating/$corner \
    [expr {$top_point eq $block_point ? "[join $block_point {, }] in both sessions" : "the top read at {[join $top_point {, }]}, the block at {[join $block_point {, }]}"}]

  # Arcs through a cell's output-to-output arc, which the writer leaves short: the view must name
  # as written in full for that reason exactly those on which the block's session found such a
  # path. The view also names the arcs that the step wrote again because the writer's table
  # differed from the block's own timing.
  if {"dcmp_$corner.lib" in $present} {
    lassign [view_tables [slurp [file join $dir dcmp_$corner.lib]]] view_tables view_full
    set found [lsort [dict keys $block_through]]
    set named {}
    set differing {}
    dict for {arc reasons} $view_full {
      if {"through" in $reasons} { lappend named $arc }
      if {"differs" in $reasons} { lappend differing $arc }
    }
    set named [lsort $named]
    set steps {}
    dict for {key where} $block_through {
      dict for {point step} $where {
        lappend steps "[join [lrange $key 1 4] /] at $point through $step"
        break
      }
    }
    set unnamed [lmap key $found { expr {$key in $named ? [continue] : [join [lrange $key 1 4] /]} }]
    set unfound [lmap key $named { expr {$key in $found ? [continue] : [join [lrange $key 1 4] /]} }]
    report [expr {![llength $unnamed] && ![llength $unfound]}] full_arcs/$corner [expr {[llength $unnamed] || [llength $unfound]
      ? "not written in full: [expr {[llength $unnamed] ? $unnamed : "none"}]; written in full without such a path: [expr {[llength $unfound] ? $unfound : "none"}]"
      : "[llength $found] written in full, as the block finds: [expr {[llength $steps] ? [join $steps {; }] : "none"}]; [llength $differing] written in full where the writer's table differed; [dict size $view_full] in all"}]

    # The ends of each axis of the tables written in full and of those the block finds through
    # such an arc, against the block's own timing there; the same comparison for every other arc
    # gives a figure
    set full_arcs [lsort -unique [concat $found [dict keys $view_full]]]
    set checked 0
    set faults {}
    set worst_full {0.0 ""}
    set worst_other {0.0 ""}
    dict for {arc entry} $block_ends {
      set full [expr {$arc in $full_arcs}]
      dict for {point value} $entry {
        lassign $point clock_value other_value
        set view_value [view_at $view_tables $arc $clock_value $other_value]
        if {![string is double -strict $view_value]} {
          if {$full} { lappend faults "[join [lrange $arc 1 4] /] at ($clock_value, $other_value): $view_value" }
          continue
        }
        set difference [expr {$view_value - $value}]
        set label "[join [lrange $arc 1 4] /] at ($clock_value, $other_value): view $view_value ps, block $value ps"
        if {$full} {
          incr checked
          if {abs($difference) > $tolerance} { lappend faults $label }
          if {abs($difference) >= abs([lindex $worst_full 0])} { set worst_full [list $difference $label] }
        } elseif {abs($difference) > abs([lindex $worst_other 0])} {
          set worst_other [list $difference $label]
        }
      }
    }
    set ends_missing [lmap arc $full_arcs { expr {[dict exists $block_ends $arc] && [dict size [dict get $block_ends $arc]] == 4 ? [continue] : [join [lrange $arc 1 4] /]} }]
    report [expr {![llength $faults] && ![llength $ends_missing]}] full_arc_ends/$corner [expr {[llength $faults] || [llength $ends_missing]
      ? "[llength $faults] differ by more than $tolerance ps or cannot be read: [join [lrange $faults 0 2] {; }][expr {[llength $ends_missing] ? "; no block timing at the four ends: [lrange $ends_missing 0 3]" : ""}]"
      : "$checked table ends of [llength $full_arcs] arcs within $tolerance ps[expr {$checked ? ", worst [format %+.2f [lindex $worst_full 0]] ps at [lindex $worst_full 1]" : ""}]"}]
    puts "FIGURE $corner view tables at the ends of their axes, arcs as written: worst [format %+.2f [lindex $worst_other 0]] ps at [lindex $worst_other 1]"
  }

  if {"dcmp_$corner.lib" in $present} {
    set text [slurp [file join $dir dcmp_$corner.lib]]
    dict for {clock entry} $block_latency {
      foreach type {min max} {
        set view [liberty_latency $text $clock $type]
        set own [dict get $entry $type]
        if {$view eq ""} {
          report 0 latency/$corner/$clock/$type "no ${type}_clock_tree_path in the view, block $own ps"
        } else {
          report [expr {abs($view - $own) <= $tolerance}] latency/$corner/$clock/$type "view $view ps, block $own ps"
        }
      }
    }
  }
}

# CONSTRAINTS AS THE TIMERS READ THEM
# Both timers wrote the constraints as they read them. The sign-off reading (signoff_MODE_CORNER)
# read the sign-off constraints on the final layout, with the helper's mean clock arrival; the
# isolated reading (isolated_MODE_CORNER) read the hand-off's constraints alone on the hand-off's
# netlist. Every constraint must be the same in both, except that each port delay of the hand-off
# is the sign-off budget plus (inputs) or minus (outputs) the mean arrival of its clock. Supply
# ports are only in the layout. Values are written with 4 decimals and resolved with 2.

# {{direction clock flags port} {value referenced}} and the other lines, from a timer's constraints
proc read_constraints {path} {
  set delays {}
  set others {}
  foreach line [split [slurp $path] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} $line -> direction value clock flags port]} {
      set referenced [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $flags {} flags]
      regsub { -add_delay} $flags {} flags
      dict set delays [list $direction $clock [string trim $flags] $port] [list $value $referenced]
    } elseif {![regexp {\[get_ports \{(VDD|VSS)\}\]$} $line]} {
      lappend others $line
    }
  }
  return [list $delays $others]
}

# {arrival {clock ps}} {slack {{port check} ps}} and whether the session reported its isolation
proc read_reading {path} {
  set arrivals {}
  set slacks {}
  set isolation ""
  foreach line [split [slurp $path] \n] {
    switch -- [lindex $line 0] {
      arrival { dict set arrivals [lindex $line 1] [lindex $line 2] }
      slack { dict set slacks [lrange $line 1 2] [lindex $line 3] }
      isolation { set isolation $line }
      "" {}
      default { error "unread line in $path: [string range $line 0 60]" }
    }
  }
  return [list $arrivals $slacks $isolation]
}

set read_slacks {}
set sdc_figures {}
foreach mode $modes {
  foreach corner $corners {
    set signoff [file join $block_dir signoff_${mode}_$corner]
    set isolated [file join $top_dir isolated_${mode}_$corner]
    if {![file isfile $signoff.txt] || ![file isfile $signoff.read.sdc]} {
      report 0 sdc_signoff/$mode/$corner "no sign-off reading ($signoff.txt)"
      continue
    }
    if {![file isfile $isolated.txt] || ![file isfile $isolated.read.sdc]} {
      report 0 sdc_read/$mode/$corner "no isolated reading ($isolated.txt)"
      continue
    }
    lassign [read_reading $signoff.txt] arrivals signoff_slacks
    lassign [read_reading $isolated.txt] -> isolated_slacks isolation
    report [expr {$isolation ne ""}] sdc_read/$mode/$corner \
      [expr {$isolation ne "" ? "[sdc_name $mode $corner] read alone with the netlist and parasitics, [lrange $isolation 1 end]" : "no isolation line in the reading"}]
    dict set read_slacks $mode $corner $isolated_slacks

    # Values
    lassign [read_constraints $signoff.read.sdc] signoff_delays signoff_others
    lassign [read_constraints $isolated.read.sdc] isolated_delays isolated_others
    set faults {}
    set missing [lmap line [lsort $signoff_others] { expr {$line in $isolated_others ? [continue] : $line} }]
    set extra [lmap line [lsort $isolated_others] { expr {$line in $signoff_others ? [continue] : $line} }]
    if {[llength $missing]} { lappend faults "[llength $missing] missing, such as '[lindex $missing 0]'" }
    if {[llength $extra]} { lappend faults "[llength $extra] not in the sign-off constraints, such as '[lindex $extra 0]'" }
    set groups {}
    set clock_of {}
    dict for {key entry} $signoff_delays {
      lassign $key direction clock flags port
      lassign $entry budget referenced
      dict set clock_of $port [list $clock $direction]
      if {![dict exists $isolated_delays $key]} {
        lappend faults "no $direction delay $flags on $port"
        continue
      }
      set arrival 0.0
      if {$referenced} {
        if {![dict exists $arrivals $clock]} {
          lappend faults "no mean arrival of $clock"
          continue
        }
        set arrival [expr {$direction eq "input" ? [dict get $arrivals $clock] : -[dict get $arrivals $clock]}]
      }
      set value [lindex [dict get $isolated_delays $key] 0]
      if {abs($budget + $arrival - $value) > 0.006} {
        lappend faults "$direction delay $flags on $port is $value ps, the budget $budget ps and the arrival [format %+.2f $arrival] ps give [format %.2f [expr {$budget + $arrival}]]"
      }
      dict set groups [list $clock $direction $flags [format %.2f $budget]] [format %.2f $value] 1
    }
    dict for {key entry} $isolated_delays {
      if {![dict exists $signoff_delays $key]} { lappend faults "[lindex $key 0] delay [lindex $key 2] on [lindex $key 3] is not in the sign-off constraints" }
    }
    set arrival_text [join [lmap {clock arrival} $arrivals { string cat "$clock $arrival ps" }] {, }]
    report [expr {![llength $faults]}] sdc_values/$mode/$corner [expr {[llength $faults]
      ? "[llength $faults] differ: [join [lrange $faults 0 2] {; }]"
      : "[llength $isolated_others] constraints as read are the same, and [dict size $isolated_delays] port delays are the sign-off budgets resolved at the mean arrival ($arrival_text)"}]
    foreach clock [dict keys $arrivals] {
      set parts {}
      foreach key [lsort [dict keys $groups]] {
        lassign $key group_clock direction flags budget
        if {$group_clock ne $clock} continue
        lappend parts "$direction $flags $budget -> [join [dict keys [dict get $groups $key]] /]"
      }
      lappend sdc_figures "FIGURE sdc $mode $corner $clock mean arrival [dict get $arrivals $clock] ps; sign-off budget -> hand-off delay: [join $parts {, }]"
    }

    # Slack at the ports
    # The sign-off constraints count each budget from one register near the mean, whose own
    # early and late edges the OCV spreads, so each clock's ports differ by one offset for inputs
    # and its negative for outputs. The offset must be the same at every port.
    set missing [lmap key [dict keys $signoff_slacks] { expr {[dict exists $isolated_slacks $key] ? [continue] : [join $key /]} }]
    set extra [lmap key [dict keys $isolated_slacks] { expr {[dict exists $signoff_slacks $key] ? [continue] : [join $key /]} }]
    report [expr {![llength $missing] && ![llength $extra]}] sdc_ports/$mode/$corner [expr {[llength $missing] || [llength $extra]
      ? "not constrained by the hand-off: [lrange $missing 0 3]; only by the hand-off: [lrange $extra 0 3]"
      : "the same [dict size $signoff_slacks] port checks are constrained"}]
    set offsets {}
    dict for {key slack} $signoff_slacks {
      lassign $key port check
      if {![dict exists $isolated_slacks $key] || ![dict exists $clock_of $port]} continue
      set name "[lindex [dict get $clock_of $port] 0] [lindex [dict get $clock_of $port] 1] $check"
      dict lappend offsets $name [expr {[dict get $isolated_slacks $key] - $slack}]
    }
    set spread 0.0
    set parts {}
    foreach name [lsort [dict keys $offsets]] {
      set values [dict get $offsets $name]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set spread [expr {max($spread, $high - $low)}]
      lappend parts "$name [format %+.2f $low] to [format %+.2f $high]"
    }
    report [expr {[dict size $offsets] && $spread <= 0.1}] slack_offset/$mode/$corner \
      "hand-off minus sign-off slack, ps: [join $parts {, }]"
  }
}

# FIGURES
# The block's own worst slack at each port group under the hand-off's functional constraints, from
# the isolated reading (the budgets count from the registers' mean clock arrival). Then per corner
# and port group, as the top read them: the latest setup and hold arcs at the pins (against the
# clock edge at the block's clock pin) and the clock-to-output range at the constraints' port load;
# then each tree's latency from the views; then the constraints' budgets and delays.
proc port_group {pin} {
  foreach {group pattern} {
    stream {^(s_axis_|m_axis_)}
    register {^(s_axil_|irq$)}
    reset {^rst_}
    scan {^scan_}
  } {
    if {[regexp $pattern $pin]} { return $group }
  }
  return other
}
dict for {mode entry} $read_slacks {
  if {$mode ne "func"} continue
  dict for {corner slacks} $entry {
    if {$corner ni $timed_corners} continue
    set worst {}
    dict for {key slack} $slacks {
      lassign $key pin delay
      set name "[port_group $pin] [expr {$delay eq "max" ? "setup" : "hold"}]"
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $pin]
      }
    }
    foreach name [lsort [dict keys $worst]] {
      lassign [dict get $worst $name] slack pin
      puts "FIGURE $corner hand-off constraints $name slack [format %+.1f $slack] ps ($pin)"
    }
  }
}
foreach corner $corners {
  if {![dict exists $top_arcs $corner u_west]} continue
  set figures {}
  dict for {key value} [dict get $top_arcs $corner u_west] {
    lassign $key kind pin clock check edge
    set name "[port_group $pin] $kind $clock $check"
    if {![dict exists $figures $name]} {
      dict set figures $name [list $value $pin]
      continue
    }
    set held [lindex [dict get $figures $name] 0]
    if {$check eq "early" ? $value < $held : $value > $held} {
      dict set figures $name [list $value $pin]
    }
  }
  foreach name [lsort [dict keys $figures]] {
    lassign [dict get $figures $name] value pin
    puts "FIGURE $corner $name [format %.1f $value] ps ($pin)"
  }
  if {"dcmp_$corner.lib" in $present} {
    set text [slurp [file join $dir dcmp_$corner.lib]]
    foreach clock {clk_core clk_lite} {
      puts "FIGURE $corner latency $clock [liberty_latency $text $clock min] to [liberty_latency $text $clock max] ps"
    }
  }
}

# IDEAL CLOCKS
# The top session read the clock-to-output arcs of each corner once more with ideal clocks. How
# far they move is what a top that forgets to propagate the block's clocks gets wrong.
foreach corner $corners {
  if {![dict exists $ideal_arcs $corner u_west] || ![dict exists $top_arcs $corner u_west]} {
    report 0 ideal/$corner "no reading with ideal clocks"
    continue
  }
  set moves {}
  dict for {key value} [dict get $ideal_arcs $corner u_west] {
    if {![dict exists $top_arcs $corner u_west $key]} continue
    lassign $key kind pin clock check
    dict lappend moves "$clock $check" [expr {[dict get $top_arcs $corner u_west $key] - $value}]
  }
  set parts {}
  foreach name [lsort [dict keys $moves]] {
    set values [dict get $moves $name]
    lappend parts "$name [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps"
  }
  report [expr {[dict size $moves] > 0}] ideal/$corner "with ideal clocks the clock-to-output arcs read sooner by: [join $parts {, }]"
  foreach part $parts {
    puts "FIGURE $corner ideal clocks, clock-to-output [lrange $part 0 1] arcs sooner by [lrange $part 2 end]"
  }
}

foreach line $sdc_figures {
  puts $line
}

puts "handoff-check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
