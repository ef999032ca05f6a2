# Boundary arcs that the view writer leaves short, and their tables from the block's own timing.
#
# The timing view writer leaves out every path that passes a cell's arc from one output to
# another (such as a full adder's carry to its sum). Where the worst path of a boundary arc runs
# through one, the view's arc is optimistic. These procedures find such cells by query on the
# loaded libraries, find the boundary arcs whose worst path passes one of them at the corners of
# the view's tables, and write those arcs' tables again from the routed block's own timing at
# every index point of each table. The session must have the design, the view's constraints and
# the parasitics loaded, with propagated clocks, as for the view itself.

namespace eval full_arcs {
  variable capacitances
}

# CELLS
# {cell from to} of each arc between two outputs in the loaded libraries, for the cells of the
# approved list; the list's names are one a line.
proc full_arcs::output_arcs {approved_path} {
  set file [open $approved_path]
  set approved {}
  foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name ne "" && ![string match "#*" $name]} { dict set approved $name 1 }
  }
  close $file
  set arcs {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![dict exists $approved $name]} continue
    foreach set [$cell timing_arc_sets] {
      set from [$set from]
      set to [$set to]
      if {$from eq "NULL" || $to eq "NULL"} continue
      if {[get_property $from direction] eq "output" && [get_property $to direction] eq "output"} {
        dict set arcs [list $name [get_name $from] [get_name $to]] 1
      }
    }
  }
  return [dict keys $arcs]
}

# THE WRITER'S VIEW
# Templates {name {variables indices}} and tables {{pin related type early table} {template
# first last}} with the line numbers of each table's values, in the writer's own layout.
proc full_arcs::parse_view {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set templates {}
  set tables {}
  set template ""
  set pin ""
  set group ""
  set table ""
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {variables {} indices {}}
      continue
    }
    if {$template ne ""} {
      if {[regexp {^\s*variable_(\d) : (\w+);} $line -> n variable]} {
        dict set templates $template variables $n $variable
      } elseif {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> n values]} {
        dict set templates $template indices $n [split $values ,]
      } elseif {[regexp {^\s*\}\s*$} $line]} {
        set template ""
      }
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set group ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [dict create related "" type "" early 0]
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*sdf_cond : } $line]} {
      dict set group early 1
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table used]} {
      set first -1
    } elseif {$table ne "" && $first < 0 && [regexp {^\s*values\(} $line]} {
      set first $number
    } elseif {$table ne "" && [regexp {^\s*\}\s*$} $line]} {
      set key [list $pin [dict get $group related] [dict get $group type] [dict get $group early] $table]
      if {[dict exists $tables $key]} {
        error "full_arcs: two tables $key in $path"
      }
      dict set tables $key [list $used $first [expr {$number - 1}]]
      set table ""
    }
  }
  return [list $lines $templates $tables]
}

# {variable values} of each axis of one table
proc full_arcs::axes {templates used} {
  set axes {}
  foreach n {1 2} {
    if {[dict exists $templates $used variables $n]} {
      lappend axes [dict get $templates $used variables $n] [dict get $templates $used indices $n]
    }
  }
  return $axes
}

# THE BLOCK'S OWN TIMING
# Port delays at 0 ps against each clock and no source latency, as the view counts its arcs.
proc full_arcs::prepare {} {
  foreach clock [all_clocks] {
    unset_clock_latency -source $clock
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
  }
}

proc full_arcs::clock_port {clock} {
  return [lindex [get_property [get_clocks $clock] sources] 0]
}

proc full_arcs::set_delays {clock} {
  set_input_delay 0 -clock [get_clocks $clock] [all_inputs -no_clocks]
  set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
}

proc full_arcs::unset_delays {clock} {
  unset_input_delay -clock [get_clocks $clock] [all_inputs -no_clocks]
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}

# The worst path end of one arc, or "" where there is none: kind input (check setup or hold) or
# output (check late or early).
proc full_arcs::worst_end {kind port clock check edge} {
  if {$kind eq "input"} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
  } else {
    set delay [expr {$check eq "late" ? "max" : "min"}]
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
  }
  return [lindex $ends 0]
}

# The arc's value as the view gives it: the check at an input, the arrival at an output.
proc full_arcs::value {kind check end} {
  if {$kind eq "input"} {
    if {$check eq "setup"} {
      set arc [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
    } else {
      set arc [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
    }
  } else {
    set arc [$end data_arrival_time]
  }
  return [sta::time_sta_ui $arc]
}

# The slew at the output port at the end of the arc's worst path
proc full_arcs::end_slew {end} {
  set path [$end path]
  set pin [$path pin]
  set rf [expr {[$path edge] in {^ rise} ? "rise" : "fall"}]
  set delay [expr {[$end min_max] eq "max" ? "max" : "min"}]
  set object [expr {[$pin is_top_level_port] ? [get_ports [get_full_name $pin]] : [get_pins [get_full_name $pin]]}]
  return [get_property $object slew_${delay}_$rf]
}

# {instance from to cell} of each arc between two outputs of one cell on the end's path
proc full_arcs::output_hops {end output_arcs} {
  set hops {}
  # The path's pins run from its end to its start.
  set pins [lreverse [[$end path] pins]]
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set a [lindex $pins [expr {$i - 1}]]
    set b [lindex $pins $i]
    if {[$a is_top_level_port] || [$b is_top_level_port]} continue
    set inst_a [get_full_name [$a instance]]
    if {$inst_a ne [get_full_name [$b instance]]} continue
    set cell [get_name [get_lib_cells -of_objects [$a instance]]]
    set arc [list $cell [get_name [$a port]] [get_name [$b port]]]
    if {$arc in $output_arcs} {
      lappend hops [list $inst_a {*}[lrange $arc 1 2] $cell]
    }
  }
  return $hops
}

# SEARCH
# Each boundary arc's worst path at the four corners of its table (the first and last index of the
# clock's transition and of the data pin's transition or the output's load), with the view's own
# settings: checks with the constraints' derates, clock-to-output without them, since the view
# leaves those to the top.

# {pin {variable values}} and {clock {variable values}} of the axes of every table
proc full_arcs::axis_values {view} {
  lassign $view lines templates tables
  set by_pin {}
  set by_clock {}
  dict for {key entry} $tables {
    lassign $key pin clock
    foreach {name axis} [axes $templates [lindex $entry 0]] {
      dict lappend by_pin $pin [list $name $axis]
      dict lappend by_clock $clock [list $name $axis]
    }
  }
  return [list $by_pin $by_clock]
}

# The first or last (end 0 or 1) index of one variable in a pin's or a clock's tables, 0 without
proc full_arcs::index_end {values name variable end} {
  set found {}
  if {[dict exists $values $name]} {
    foreach item [dict get $values $name] {
      lassign $item key axis
      if {$key eq $variable} { lappend found {*}$axis }
    }
  }
  if {![llength $found]} { return 0.0 }
  return [expr {$end ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# The output's own capacitance as the view gives it: the load axis counts it in.
proc full_arcs::pin_capacitance {view port} {
  variable capacitances
  if {[info exists capacitances($port)]} { return $capacitances($port) }
  lassign $view lines
  set at [lsearch -exact $lines "    pin(\"$port\") \{"]
  if {$at < 0} {
    error "full_arcs: no pin $port in the view"
  }
  foreach line [lrange $lines $at [expr {$at + 4}]] {
    if {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
      set capacitances($port) $capacitance
      return $capacitance
    }
  }
  error "full_arcs: no capacitance of pin $port in the view"
}

proc full_arcs::set_transition {port value} {
  set_input_transition $value [get_ports $port]
}

proc full_arcs::set_output_load {view port value} {
  set_load [expr {max(0.0, $value - [pin_capacitance $view $port])}] [get_ports $port]
}

proc full_arcs::arcs_of {clock kind} {
  set arcs {}
  if {$kind eq "input"} {
    foreach port [all_inputs -no_clocks] {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          lappend arcs [list input [get_full_name $port] $clock $check $edge]
        }
      }
    }
  } else {
    foreach port [all_outputs] {
      foreach check {late early} {
        foreach edge {rise fall} {
          lappend arcs [list output [get_full_name $port] $clock $check $edge]
        }
      }
    }
  }
  return $arcs
}

# The variables of a kind's tables: the clock's axis and the other one
proc full_arcs::variables {kind} {
  if {$kind eq "input"} {
    return {related_pin_transition constrained_pin_transition}
  }
  return {input_net_transition total_output_net_capacitance}
}

# Clock name -> its port's name
proc full_arcs::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    dict set ports [get_name $clock] [get_full_name [clock_port [get_name $clock]]]
  }
  return $ports
}

# Sets the data port's transition or the output's load
proc full_arcs::set_other {view kind port value} {
  if {$kind eq "input"} {
    set_transition $port $value
  } else {
    set_output_load $view $port $value
  }
}

# Arcs of one kind ({kind port clock check edge}) whose worst path passes an output-to-output arc
# at one corner of their table at least: {arc {point value hops}}, with the first such corner.
proc full_arcs::search {view kind output_arcs} {
  lassign [axis_values $view] by_pin by_clock
  lassign [variables $kind] clock_variable other_variable
  set ports [expr {$kind eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  set found {}
  foreach point {{0 0} {0 1} {1 0} {1 1}} {
    lassign $point clock_end other_end
    dict for {clock port} [clock_ports] {
      set_transition $port [index_end $by_clock $clock $clock_variable $clock_end]
    }
    foreach port $ports {
      set name [get_full_name $port]
      set_other $view $kind $name [index_end $by_pin $name $other_variable $other_end]
    }
    dict for {clock port} [clock_ports] {
      set_delays $clock
      foreach arc [arcs_of $clock $kind] {
        if {[dict exists $found $arc]} continue
        set end [worst_end {*}$arc]
        if {$end eq ""} continue
        set hops [output_hops $end $output_arcs]
        if {[llength $hops]} {
          dict set found $arc [list $point [value $kind [lindex $arc 3] $end] $hops]
        }
      }
      unset_delays $clock
    }
  }
  return $found
}

# TABLES
# A number as the writer prints it: two decimals at most, no trailing zeros
proc full_arcs::number {value} {
  set text [format %.2f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text eq "-0"} { set text 0 }
  return $text
}

# The view with the given tables ({key rows}) written again, and a comment naming each arc
proc full_arcs::write_view {view written arcs path} {
  lassign $view lines templates tables
  set replace {}
  dict for {key rows} $written {
    lassign [dict get $tables $key] used first last
    set count [expr {$last - $first + 1}]
    if {$count != [llength $rows]} {
      error "full_arcs: table $key has $count rows in the view and [llength $rows] computed"
    }
    set new {}
    set n 0
    foreach row $rows {
      set text "\"[join [lmap value $row { number $value }] ,]\""
      if {$n == 0} { set text "values($text" }
      set text " $text[expr {$n == [llength $rows] - 1 ? ");" : ",\\"}]"
      lappend new $text
      incr n
    }
    dict set replace $first [list $last $new]
  }
  set out [open $path.new w]
  set number 0
  set skip_to -1
  foreach line $lines {
    if {$number <= $skip_to} {
      incr number
      continue
    }
    if {[dict exists $replace $number]} {
      lassign [dict get $replace $number] skip_to new
      puts $out [join $new \n]
    } else {
      puts -nonewline $out $line
      if {$number < [llength $lines] - 1} { puts $out "" }
      if {[regexp {^library \(} $line]} {
        puts $out "  /* Tables from the routed block's own timing at each index point, for the arcs whose worst"
        puts $out "     path passes a cell's arc from one output to another (through), which the writer leaves"
        puts $out "     out, or whose writer's table differs from the block's own timing (differs):"
        puts $out "     [llength $arcs] [expr {[llength $arcs] == 1 ? "arc" : "arcs"}]. */"
        foreach entry $arcs {
          lassign $entry arc reasons
          puts $out "  /* full arc: $arc ([join $reasons {, }]) */"
        }
      }
    }
    incr number
  }
  close $out
  file rename -force $path.new $path
}

# EVERY TABLE
# The block's own timing at every index point of every table of one kind (checks at the inputs,
# clock-to-output delays and transitions at the outputs): {key rows}, rows along the first axis.
# For each clock and each of its transitions, every port steps through its own index values at
# once, so that a pass sets one transition or load on each port. A transition table follows the
# load axis at the clock's first index, as the writer's own do.
proc full_arcs::all_tables {view kind} {
  lassign $view lines templates tables
  lassign [variables $kind] clock_variable other_variable
  set clock_ports [clock_ports]
  set plans {}
  dict for {key entry} $tables {
    lassign $key pin related type early table
    if {![dict exists $clock_ports $related]} continue
    if {$kind eq "input"} {
      if {$type ni {setup_rising hold_rising} || $table ni {rise_constraint fall_constraint}} continue
      set arc [list input $pin $related [expr {$type eq "setup_rising" ? "setup" : "hold"}] [lindex [split $table _] 0]]
      set measure value
    } else {
      if {$type ne "rising_edge"} continue
      set check [expr {$early ? "early" : "late"}]
      if {$table in {cell_rise cell_fall}} {
        set arc [list output $pin $related $check [lindex [split $table _] 1]]
        set measure value
      } elseif {$table in {rise_transition fall_transition}} {
        set arc [list output $pin $related $check [lindex [split $table _] 0]]
        set measure slew
      } else {
        continue
      }
    }
    set clock_values {}
    set other_values {}
    set clock_first 1
    set n 0
    foreach {name values} [axes $templates [lindex $entry 0]] {
      if {$name eq $clock_variable} {
        set clock_values $values
        set clock_first [expr {$n == 0}]
      } elseif {$name eq $other_variable} {
        set other_values $values
      } else {
        error "full_arcs: axis $name of table $key is not read"
      }
      incr n
    }
    if {![llength $clock_values]} { set clock_values {0} }
    if {![llength $other_values]} { set other_values {0} }
    dict set plans $key [list $arc $measure $clock_values $other_values $clock_first]
  }
  set results {}
  dict for {clock port} $clock_ports {
    set clock_values {}
    dict for {key plan} $plans {
      if {[lindex $key 1] eq $clock} { lappend clock_values {*}[lindex $plan 2] }
    }
    foreach clock_value [lsort -real -unique $clock_values] {
      set_transition $port $clock_value
      # each port's own values at this clock transition, and the tables that read them
      set steps {}
      set readers {}
      dict for {key plan} $plans {
        lassign $plan arc measure table_clock table_other
        if {[lindex $key 1] ne $clock} continue
        if {[lsearch -real $table_clock $clock_value] < 0} continue
        set pin [lindex $key 0]
        dict lappend steps $pin {*}$table_other
        dict lappend readers $pin $key
      }
      set count 0
      dict for {pin values} $steps {
        dict set steps $pin [lsort -real -unique $values]
        set count [expr {max($count, [llength [dict get $steps $pin]])}]
      }
      set_delays $clock
      for {set j 0} {$j < $count} {incr j} {
        set at {}
        dict for {pin values} $steps {
          if {$j >= [llength $values]} continue
          set_other $view $kind $pin [lindex $values $j]
          dict set at $pin [lindex $values $j]
        }
        dict for {pin value} $at {
          foreach key [dict get $readers $pin] {
            lassign [dict get $plans $key] arc measure table_clock table_other
            set i [lsearch -real $table_clock $clock_value]
            set k [lsearch -real $table_other $value]
            if {$k < 0} continue
            set end [worst_end {*}$arc]
            if {$end eq ""} {
              error "full_arcs: no path for the arc $arc at $clock_value, $value"
            }
            set result [expr {$measure eq "slew" ? [end_slew $end] : [value $kind [lindex $arc 3] $end]}]
            dict set results $key $i $k $result
          }
        }
      }
      unset_delays $clock
    }
  }
  # rows along the first axis
  set grids {}
  dict for {key plan} $plans {
    lassign $plan arc measure table_clock table_other clock_first
    set rows {}
    set outer [expr {$clock_first ? [llength $table_clock] : [llength $table_other]}]
    set inner [expr {$clock_first ? [llength $table_other] : [llength $table_clock]}]
    for {set a 0} {$a < $outer} {incr a} {
      set row {}
      for {set b 0} {$b < $inner} {incr b} {
        set i [expr {$clock_first ? $a : $b}]
        set k [expr {$clock_first ? $b : $a}]
        if {![dict exists $results $key $i $k]} {
          error "full_arcs: table $key has no value at $i, $k"
        }
        lappend row [dict get $results $key $i $k]
      }
      lappend rows $row
    }
    dict set grids $key [list [lindex $plan 0] $rows]
  }
  return $grids
}

# The writer's rows of a table
proc full_arcs::writer_rows {view key} {
  lassign $view lines templates tables
  lassign [dict get $tables $key] used first last
  set rows {}
  foreach line [lrange $lines $first $last] {
    if {![regexp {"([^"]*)"} $line -> text]} {
      error "full_arcs: no values in line [expr {$first + 1}] of the view"
    }
    lappend rows [split $text ,]
  }
  return $rows
}

# The largest difference between two sets of rows, with its place: {difference i k}
proc full_arcs::largest_difference {rows other} {
  set worst {0.0 0 0}
  set i 0
  foreach row $rows other_row $other {
    set k 0
    foreach value $row other_value $other_row {
      if {$value eq "" || $other_value eq ""} {
        error "full_arcs: tables of different sizes"
      }
      set difference [expr {$value - $other_value}]
      if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $i $k] }
      incr k
    }
    incr i
  }
  return $worst
}
