# Once the clock tree stands, the chains are stitched again in clock-leaf order: the flops of
# one leaf buffer or clock gate follow each other, so a shift path between them shares all of
# its clock path but the leaf wire, and the leaves follow a serpentine over the die. Chain i
# keeps its scan_in[i] and scan_out[i] nets and its clock domain.
source [file join [file dirname [info script]] scan_domains.tcl]
set block [ord::get_db_block]
set chain_count 16
set chain_limit 1200
set band 10.8
set reset_depth 6
# A flop that drives more loads than this through repeaters, such as a reset register, never
# starts or ends a chain: a far scan load on its net would slow the tree behind it.
set ::scan_port_fanout 8

proc scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan::driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan::is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# PRESENT CHAINS
# Each chain is traced back from scan_out[i] to scan_in[i] for its clock domain and for the input
# pin that the last flop drives on the way to the port.
set heads {}
set tails {}
set old_domains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  set head ""
  set flops 0
  set domain ""
  for { set steps 0 } { $steps < 4000 } { incr steps } {
    set driver [scan::driver_inst $net]
    if { $driver eq "" } {
      break
    }
    if { [regexp {^SDF} [[$driver getMaster] getName]] } {
      if { $tail eq "" } {
        set tail [list flop $driver]
      }
      set domain [scan::source_port [[$driver findITerm CLK] getNet]]
      incr flops
      set net [[$driver findITerm SI] getNet]
      set head $net
    } elseif { [scan::is_repeater $driver] } {
      if { $tail eq "" } {
        set tail [list pin [$driver findITerm A]]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if { $flops == 0 || [scan::source_port $head] ne "scan_in\[$index\]" } {
    utl::error FLW 970 "chain $index does not trace back from scan_out\[$index\] to scan_in\[$index\]"
  }
  # The new first flop takes the output of the port's own buffer, so the repeaters that led to
  # the old first flop go with it.
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$head getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [scan::is_repeater [lindex $loads 0]] } {
    set head [[[lindex $loads 0] findITerm Y] getNet]
  }
  lappend heads $head
  lappend tails $tail
  lappend old_domains $domain
}

# FLOPS BY LEAF
set leaves [dict create]
set domain_leaves [dict create]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf [scan::driver_inst $clock_net]
  set domain [scan::source_port $clock_net]
  if { $leaf eq "" || $domain eq "" } {
    utl::error FLW 971 "scan flop [$inst getName] has no clock leaf from a port"
  }
  if { ![dict exists $leaves $leaf] } {
    dict lappend domain_leaves $domain $leaf
  }
  dict lappend leaves $leaf $inst
  dict lappend domain_flops $domain $inst
}

# CHAINS PER DOMAIN
# Each domain keeps the chain indices it had, in the same order.
set domain_indices [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  dict lappend domain_indices [lindex $old_domains $index] $index
}
if { [lsort [dict keys $domain_indices]] ne [lsort [dict keys $domain_flops]] } {
  utl::error FLW 972 "chains hold the domains {[dict keys $domain_indices]}, flops have {[dict keys $domain_flops]}"
}

proc scan::can_end { resets flop } {
  return [expr { [dict exists $resets $flop] && ![scan::is_first_stage $flop] }]
}

proc scan::port_centre { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Loads that a flop drives through repeaters, counted up to just past a limit.
proc scan::fanout { flop limit } {
  set nets [list [[$flop findITerm QN] getNet]]
  set loads 0
  while { [llength $nets] > 0 && $loads <= $limit } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [scan::is_repeater $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  return $loads
}

# Free flop nearest a point; with resets given, only one that can end a chain.
proc scan::nearest_flop { flops taken point resets } {
  lassign $point x y
  set best ""
  set best_distance -1
  foreach flop $flops {
    if { [dict exists $taken $flop] || ($resets ne "" && ![scan::can_end $resets $flop])
         || [scan::fanout $flop $::scan_port_fanout] > $::scan_port_fanout } {
      continue
    }
    lassign [scan::centre $flop] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 974 "no free flop left to start or end a chain"
  }
  return $best
}

proc scan::serpentine_key { point band } {
  lassign $point x y
  set row [expr { int(floor([ord::dbu_to_microns $y] / $band)) }]
  set position [ord::dbu_to_microns $x]
  if { $row % 2 } {
    set position [expr { -$position }]
  }
  return [list $row $position]
}

proc scan::compare_keys { a b } {
  set row [expr { [lindex $a 0] - [lindex $b 0] }]
  if { $row != 0 } {
    return $row
  }
  return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1]) }]
}

# Flops of one leaf from the one nearest the walk's last point on, each to its nearest.
proc scan::leaf_walk { flops point } {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[scan::centre $flop]]
  }
  set walk {}
  lassign $point x y
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    for { set i 0 } { $i < [llength $left] } { incr i } {
      lassign [lindex $left $i] flop flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] flop x y
    lappend walk $flop
    set left [lreplace $left $best $best]
  }
  return $walk
}

set chains [dict create]
set core_left [[$block getCoreArea] xMin]
dict for {domain leaf_list} $domain_leaves {
  set resets [scan::domain_reset_flops $domain [dict get $domain_flops $domain] $reset_depth]

  # leaves in serpentine order of their flops' centre
  set keyed {}
  foreach leaf $leaf_list {
    set sum_x 0
    set sum_y 0
    set flops [dict get $leaves $leaf]
    foreach flop $flops {
      lassign [scan::centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
    lappend keyed [list {*}[scan::serpentine_key $centre $band] $leaf $centre]
  }
  set walk {}
  set point ""
  foreach item [lsort -command scan::compare_keys $keyed] {
    lassign $item row position leaf centre
    if { $point eq "" } {
      set point [list $core_left [lindex $centre 1]]
    }
    set leaf_flops [scan::leaf_walk [dict get $leaves $leaf] $point]
    lappend walk {*}$leaf_flops
    set point [scan::centre [lindex $leaf_flops end]]
  }

  # The ports sit together at the middle of the west edge. Each chain starts on the free flop
  # nearest its scan_in port and ends on the free flop nearest its scan_out port that reset
  # sets and that is no first stage; the rest of the walk is cut into even shares between them.
  set indices [dict get $domain_indices $domain]
  set taken [dict create]
  set heads_of [dict create]
  set ends_of [dict create]
  foreach index $indices {
    dict set ends_of $index [scan::nearest_flop $walk $taken \
      [scan::port_centre $block "scan_out\[$index\]"] $resets]
    dict set taken [dict get $ends_of $index] 1
  }
  foreach index $indices {
    dict set heads_of $index [scan::nearest_flop $walk $taken \
      [scan::port_centre $block "scan_in\[$index\]"] ""]
    dict set taken [dict get $heads_of $index] 1
  }
  set rest {}
  foreach flop $walk {
    if { ![dict exists $taken $flop] } {
      lappend rest $flop
    }
  }
  set parts [llength $indices]
  set size [llength $rest]
  for { set part 0 } { $part < $parts } { incr part } {
    set index [lindex $indices $part]
    set from [expr { $part * $size / $parts }]
    set to [expr { ($part + 1) * $size / $parts - 1 }]
    set chain [list [dict get $heads_of $index] {*}[lrange $rest $from $to] [dict get $ends_of $index]]
    if { [llength $chain] > $chain_limit } {
      utl::error FLW 975 "chain of $domain holds [llength $chain] flops, over $chain_limit"
    }
    dict set chains $index $chain
  }
}

# STITCHING
# Every scan input leaves its net first; a repeater left without loads goes, up the path.
set old_nets [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] eq "NULL" } {
      continue
    }
    dict set old_nets [[$scan_input getNet] getName] 1
    $scan_input disconnect
  }
}
for { set index 0 } { $index < $chain_count } { incr index } {
  set previous [lindex $heads $index]
  foreach flop [dict get $chains $index] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  lassign [lindex $tails $index] kind tail
  if { $kind eq "pin" } {
    dict set old_nets [[$tail getNet] getName] 1
    $tail disconnect
    $tail connect $previous
  } else {
    set port [$block findBTerm "scan_out\[$index\]"]
    $port connect $previous
  }
  utl::info FLW 976 "chain $index: [llength [dict get $chains $index]] flops"
}

set removed 0
set nets [dict keys $old_nets]
while { [llength $nets] > 0 } {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [scan::driver_inst $net]
  if { $loads > 0 || $driver eq "" || ![scan::is_repeater $driver] } {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if { $input_net ne "NULL" } {
    lappend nets [$input_net getName]
  }
}
utl::info FLW 977 "chains stitched again in clock-leaf order, $removed repeaters left without loads removed"
