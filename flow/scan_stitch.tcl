# Chains for placement, one clock domain per chain, from scan_in[i] to scan_out[i], in a
# serpentine walk over the first placement. scan_restitch.tcl stitches the chains again in
# clock-leaf order once the clock tree stands.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
# The first synthesis gave about 15,400 flops against the plan's 9,000, so the plan's 700-flop
# chains cannot hold them on 16 ports; the lite chain, on its own, is the longest at about 1,160.
set chain_limit 1200
set band 10.8

# FIRST PLACEMENT
# With every pin fixed the flow skips its first placement, so the chains and the spare groups
# get one of their own. Tap cells are placed and fixed by now and do not count.
set placed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed] } {
    incr placed
  }
}
if { $placed == 0 } {
  global_placement -density $::env(PLACE_DENSITY)
}

source [file join [file dirname [info script]] scan_domains.tcl]
source [file join [file dirname [info script]] spare_insert.tcl]

# SCAN FLOPS BY DOMAIN
set domains [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set domain [scan::source_port [[$inst findITerm CLK] getNet]]
  if { $domain eq "" } {
    utl::error FLW 930 "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains $domain $inst
  if { [scan::is_first_stage $inst] } {
    dict set first_stage $inst 1
  }
}

# FLOPS WITH RESET
# A chain must end on a flop that its domain's reset sets, or scan_out is unknown after reset.
set reset_depth 6
set resets [dict create]
dict for {domain flops} $domains {
  dict set resets $domain [scan::domain_reset_flops $domain $flops $reset_depth]
  utl::info FLW 936 "[dict size [dict get $resets $domain]] flops of $domain are set by its reset"
}

set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
if { [dict size $domains] > $chain_count } {
  utl::error FLW 931 "[dict size $domains] clock domains for $chain_count chains"
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, at least one; the largest takes the rest.
set shares [dict create]
set largest ""
set given 0
dict for {domain flops} $domains {
  set share [expr { max(1, round(double($chain_count) * [llength $flops] / $total)) }]
  dict set shares $domain $share
  incr given $share
  if { $largest eq "" || [llength $flops] > [llength [dict get $domains $largest]] } {
    set largest $domain
  }
}
dict set shares $largest [expr { [dict get $shares $largest] + $chain_count - $given }]

proc serpentine_key { inst band } {
  lassign [$inst getLocation] x y
  set row [expr { int(floor([ord::dbu_to_microns $y] / $band)) }]
  set position [ord::dbu_to_microns $x]
  if { $row % 2 } {
    set position [expr { -$position }]
  }
  return [list $row $position]
}

set chains {}
foreach domain [lsort [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list {*}[serpentine_key $inst $band] $inst]
  }
  set walk {}
  foreach item [lsort -command { apply {{a b} {
      set row [expr { [lindex $a 0] - [lindex $b 0] }]
      if { $row != 0 } { return $row }
      return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1]) }]
    }} } $keyed] {
    lappend walk [lindex $item 2]
  }
  set parts [dict get $shares $domain]
  set size [llength $walk]
  set slices {}
  for { set part 0 } { $part < $parts } { incr part } {
    set from [expr { $part * $size / $parts }]
    set to [expr { ($part + 1) * $size / $parts - 1 }]
    lappend slices [lrange $walk $from $to]
  }

  # A chain keeps its last flop if the reset sets it; otherwise the nearest free flop with
  # reset leaves its place, on this chain or another, and ends the chain. Only a few hundred
  # flops have reset, and whole stretches of the walk have none. A synchronizer's first stage
  # never ends a chain.
  set taken [dict create]
  for { set part 0 } { $part < $parts } { incr part } {
    set last [lindex $slices $part end]
    set ending ""
    if { [dict exists $resets $domain $last] && ![dict exists $first_stage $last] } {
      set ending $last
    } else {
      lassign [$last getLocation] x y
      set best_distance -1
      foreach flop [dict keys [dict get $resets $domain]] {
        if { [dict exists $first_stage $flop] || [dict exists $taken $flop] } {
          continue
        }
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set ending $flop
          set best_distance $distance
        }
      }
      if { $ending eq "" } {
        utl::error FLW 937 "no flop with reset left to end a chain of $domain"
      }
      for { set other 0 } { $other < $parts } { incr other } {
        set position [lsearch -exact [lindex $slices $other] $ending]
        if { $position >= 0 } {
          lset slices $other [lreplace [lindex $slices $other] $position $position]
          break
        }
      }
      lset slices $part [list {*}[lindex $slices $part] $ending]
      utl::info FLW 938 [format "chain %d ends on %s, %.1f um from its last flop" \
        [expr { [llength $chains] + $part }] [$ending getName] [ord::dbu_to_microns $best_distance]]
    }
    dict set taken $ending 1
  }

  foreach chain $slices {
    if { [llength $chain] > $chain_limit } {
      utl::warn FLW 932 "chain of $domain holds [llength $chain] flops, over $chain_limit"
    }
    lappend chains [list $domain $chain]
  }
}

# STITCHING
proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 933 "no port $name"
  }
  return [$bterm getNet]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out[i] is tied low in the netlist. A net it shares with other ports or loads keeps its
  # tie and the port moves to a net of its own; otherwise the tie goes.
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port getNet]
  set shared [expr { [llength [$out_net getBTerms]] > 1 }]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isInputSignal] } {
      set shared 1
    }
  }
  if { $shared } {
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $port connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set connected 0
      foreach term [$driver getITerms] {
        if { [$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL" } {
          incr connected
        }
      }
      if { $connected == 0 } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  utl::info FLW 934 "chain $index: $domain, [llength $chain] flops"
  incr index
}
