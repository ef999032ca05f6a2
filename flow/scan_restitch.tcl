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
# A chain may end up to this many flops from an even cut, on a flop that reset sets.
set cut_window 64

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
# Each chain is traced back from scan_out[i]: the input pin that the last flop drives on the
# way to the port, and the net on the first flop's scan input, which the port feeds.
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
      set head [[$driver findITerm SI] getNet]
      set net $head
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

  # Each chain ends near its even share on a flop that reset sets and that is no first stage.
  # Such flops are few and bunched, so where none lies within the window the nearest one
  # further on in the walk is moved to the chain's end.
  set indices [dict get $domain_indices $domain]
  set parts [llength $indices]
  set size [llength $walk]
  set from 0
  for { set part 0 } { $part < $parts } { incr part } {
    set last [expr { $part == $parts - 1 }]
    set even [expr { $last ? $size - 1 : $from + ($size - $from) / ($parts - $part) - 1 }]
    set cut -1
    set window [expr { $last ? 0 : $cut_window }]
    for { set offset 0 } { $offset <= $window && $cut < 0 } { incr offset } {
      foreach position [list [expr { $even - $offset }] [expr { $even + $offset }]] {
        if { $cut < 0 && $position >= $from && $position < $size && [scan::can_end $resets [lindex $walk $position]] } {
          set cut $position
        }
      }
    }
    if { $cut < 0 } {
      lassign [scan::centre [lindex $walk $even]] x y
      set best -1
      set best_distance -1
      for { set position $from } { $position < $size } { incr position } {
        set flop [lindex $walk $position]
        if { ![scan::can_end $resets $flop] } {
          continue
        }
        lassign [scan::centre $flop] flop_x flop_y
        set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
        if { $best < 0 || $distance < $best_distance } {
          set best $position
          set best_distance $distance
        }
      }
      if { $best < 0 } {
        utl::error FLW 974 "no flop that reset sets is left to end chain $part of $domain"
      }
      set flop [lindex $walk $best]
      set walk [lreplace $walk $best $best]
      if { $best <= $even } {
        incr even -1
      }
      set cut [expr { $even + 1 }]
      set walk [linsert $walk $cut $flop]
      utl::info FLW 978 [format "chain %d ends on %s, moved %.1f um" \
        [lindex $indices $part] [$flop getName] [ord::dbu_to_microns $best_distance]]
    }
    set chain [lrange $walk $from $cut]
    if { [llength $chain] > $chain_limit } {
      utl::error FLW 975 "chain of $domain holds [llength $chain] flops, over $chain_limit"
    }
    dict set chains [lindex $indices $part] $chain
    set from [expr { $cut + 1 }]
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
