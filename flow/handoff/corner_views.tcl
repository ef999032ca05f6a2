# Only this corner's libraries: with several corners loaded, every view got the slow corner's
# clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port delays then count from the registers' mean clock arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set corner $::env(HANDOFF_CORNER)
set spef [file join $::env(HANDOFF_OUT) dcmp_$corner.spef]
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef
read_spef $spef

# TIMING VIEW
# The writer's view first. Then every boundary arc's tables from the block's own timing at each
# index point (full_arcs.tcl): an arc is written again where its worst path passes a cell's arc
# from one output to another at a corner of its table, which the writer leaves out, or where the
# writer's table differs from the block's own timing by more than the limit anywhere. The other
# arcs stay as written. A record lists what was found and changed.
report_checks -path_delay min_max -format end -group_path_count 1
set raw [file join $::env(HANDOFF_RAW) dcmp_$corner.lib]
file mkdir [file dirname $raw]
write_timing_model -library_name dcmp_$corner -cell_name dcmp $raw

# Half the hand-off check's tolerance, which leaves the rest to the top's interpolation
set limit 1.0

source [file join [file dirname [info script]] full_arcs.tcl]
set view [full_arcs::parse_view $raw]
set output_arcs [full_arcs::output_arcs $::env(HANDOFF_APPROVED)]
set record [open $::env(HANDOFF_FULL_ARCS).new w]
puts $record "# Arcs of the $corner view written again from the block's own timing, by make handoff"
puts $record "# (flow/handoff/full_arcs.tcl) on $::env(HANDOFF_DB): 'through' where the worst path passes"
puts $record "# a cell's arc from one output to another at a corner of the table, 'differs' where the writer's"
puts $record "# table is more than $limit ps from the block's own timing at an index point."
foreach arc [lsort $output_arcs] {
  puts $record "cell_arc [join $arc { }]"
}
full_arcs::prepare
set written {}
set named {}
set compared 0
set largest {0.0 ""}
foreach kind {input output} {
  # The view's checks hold the constraints' derates, its clock-to-output arcs leave them to the top.
  if {$kind eq "output"} {
    unset_timing_derate
  }
  set found [full_arcs::search $view $kind $output_arcs]
  set grids [full_arcs::all_tables $view $kind]
  # the tables of each arc: main table first, then its transition table
  set by_arc {}
  dict for {key entry} $grids {
    lassign $entry arc rows
    dict lappend by_arc $arc $key
  }
  dict for {arc keys} $by_arc {
    set reasons {}
    set details {}
    if {[dict exists $found $arc]} {
      lassign [dict get $found $arc] point value hops
      lappend reasons through
      lappend details "through [join [lmap hop $hops { join $hop { } }] {, }] at corner [join $point { }] (block [full_arcs::number $value])"
    }
    foreach key $keys {
      set rows [lindex [dict get $grids $key] 1]
      lassign [full_arcs::largest_difference $rows [full_arcs::writer_rows $view $key]] difference i k
      incr compared
      if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference "$key at $i,$k"] }
      if {abs($difference) > $limit} {
        if {"differs" ni $reasons} { lappend reasons differs }
        lappend details "[lindex $key 4] block minus writer [format %+.2f $difference] ps at index $i,$k"
      }
    }
    if {![llength $reasons]} continue
    foreach key $keys {
      dict set written $key [lindex [dict get $grids $key] 1]
    }
    lappend named [list $arc $reasons]
    puts $record "arc [join $arc { }] [join $reasons ,]: [join $details {; }]"
  }
}
puts $record "compared $compared tables, largest difference block minus writer [format %+.2f [lindex $largest 0]] ps ([lindex $largest 1])"
close $record
file rename -force $::env(HANDOFF_FULL_ARCS).new $::env(HANDOFF_FULL_ARCS)
full_arcs::write_view $view $written $named [file join $::env(HANDOFF_OUT) dcmp_$corner.lib]
puts "full_arcs: $corner view, [llength $output_arcs] cell arcs between outputs, $compared tables compared,\
  [llength $named] arcs written again"
