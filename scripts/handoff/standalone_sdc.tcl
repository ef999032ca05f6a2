lassign $argv source_sdc reading out_sdc title

# Mean clock arrival of each clock at this mode and corner, from the sign-off reading
set arrivals {}
set file [open $reading]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "arrival"} {
    dict set arrivals [lindex $line 1] [lindex $line 2]
  }
}
close $file
if {![dict size $arrivals]} {
  puts stderr "standalone_sdc: no clock arrival in $reading"
  exit 1
}

proc fail {number line reason} {
  puts stderr "standalone_sdc: line $number of $::source_sdc $reason: $line"
  exit 1
}

# PLAIN CONSTRAINTS
# The sign-off helper and the references that it returns give way to the numbers they stand for,
# and the port sets held in variables are written out where they are used.
set references {}
set port_sets {}
set lines [list "# $title" ""]
set number 0
set helper_read 0
set file [open $source_sdc]
foreach line [split [read -nonewline $file] \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    lappend lines $line
  } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    set helper_read 1
    set listed [join [lmap {clock arrival} $arrivals { string cat "$clock $arrival ps" }] {, }]
    lappend lines "# At this corner the registers' clock edges arrive, midway between early and late and on average,"
    lappend lines "# this long after the edge at the clock pin: $listed."
    lappend lines "# Each input delay below is its budget plus that arrival and each output delay its budget minus"
    lappend lines "# it, so the clocks must be propagated through the block's trees."
    lappend lines "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {!$helper_read} { fail $number $line "comes before the helper is read" }
    if {![dict exists $arrivals $clock]} { fail $number $line "names a clock without an arrival" }
    dict set references $name $clock
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_ports\s+(?:\{[^\}]*\}|\S+)\])\s*$} $line -> name ports]} {
    dict set port_sets $name $ports
  } elseif {[regexp {^\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+?)\s*$} $line -> direction reference side budget target]} {
    if {![dict exists $references $reference]} { fail $number $line "uses an unknown reference" }
    if {[regexp {^\$(\w+)$} $target -> name]} {
      if {![dict exists $port_sets $name]} { fail $number $line "uses an unknown port set" }
      set target [dict get $port_sets $name]
    } elseif {![regexp {^\[get_ports\s+(?:\{[^\}]*\}|\S+)\]$} $target]} {
      fail $number $line "has a target that is not a port list"
    }
    set clock [dict get $references $reference]
    set arrival [dict get $arrivals $clock]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    lappend lines "set_${direction}_delay -clock $clock -$side [format %.2f $delay] $target"
  } elseif {[regexp {\$|(^|[[;])\s*source\M|^\s*set\s} $line]} {
    fail $number $line "is not a form that this script resolves"
  } else {
    lappend lines $line
  }
}
close $file

set file [open $out_sdc w]
puts $file [join $lines \n]
close $file
puts "standalone_sdc: $out_sdc written, arrivals [join [dict values $arrivals] {, }] ps"
