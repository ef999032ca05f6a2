# Usage: openroad -exit scripts/check_floorplan.tcl, with LAYOUT_LEFS, LAYOUT_DEF,
# LAYOUT_CONFIG (the flow's config.mk) and LAYOUT_PIN_ORDER set.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(LAYOUT_CONFIG) r]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    verdict 0 settings "$name is not set in the flow's config"
    return ""
  }
  return [dict get $settings $name]
}

# TARGETS
set utilization_target 50.0
set utilization_tolerance 5.0
set aspect_range {1.2 1.4}
set tap_reach 30.0
set shortest_row 14.0
set channel_width 20.0
set chain_count 16
# The first synthesis gave about 15,400 flops against the plan's 9,000, so the plan's 700-flop
# chains cannot hold them on 16 ports; the lite chain, on its own, is the longest at about 1,160.
set chain_limit 1200
set scan_enable_fanout 64

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr { $core_width * $core_height }]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]] } {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
verdict [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] utilization \
  [format "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f), target %.0f%% +- %.0f" \
    $utilization $core_area $cell_area $macro_area $utilization_target $utilization_tolerance]
set aspect [expr { $core_width / $core_height }]
verdict [expr { $aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1] }] \
  outline [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]

# MACROS
proc box_of { inst } {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set banks {}
set others {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } {
    lappend banks [list [lindex [box_of $inst] 0] $inst]
  } else {
    lappend others $inst
  }
}
set banks [lmap item [lsort -real -index 0 $banks] { lindex $item 1 }]
verdict [expr { [llength $banks] == 8 && [llength $others] == 4 }] macro_count \
  "[llength $banks] history banks and [llength $others] other macros"

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set inside [expr { $x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top }]
  set fixed [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }]
  set orient [$inst getOrient]
  verdict [expr { $inside && $fixed && $orient in {R0 MY} }] macro \
    "[$inst getName] at ($x0, $y0) $orient, [expr { $fixed ? {fixed} : {not fixed} }], [expr { $inside ? {inside} : {outside} }] the core"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    lassign [box_of [lindex $macros $i]] a0 b0 a1 b1
    lassign [box_of [lindex $macros $j]] c0 d0 c1 d1
    if { $a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1 } {
      verdict 0 macro_overlap "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

# Banks: west bank of each pair mirrored, a channel between the pair, pairs abutted, group
# against the north and east edges.
if { [llength $banks] == 8 } {
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set west [lindex $banks [expr { 2 * $pair }]]
    set east [lindex $banks [expr { 2 * $pair + 1 }]]
    set gap [expr { [lindex [box_of $east] 0] - [lindex [box_of $west] 2] }]
    verdict [expr { [$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap >= $channel_width - 0.01 }] \
      bank_pair "[$west getName] [$west getOrient], [$east getName] [$east getOrient], channel [format %.2f $gap] um"
    if { $pair < 3 } {
      set next [lindex $banks [expr { 2 * $pair + 2 }]]
      set seam [expr { [lindex [box_of $next] 0] - [lindex [box_of $east] 2] }]
      verdict [expr { abs($seam) < 0.001 }] bank_backs "pairs $pair and [expr { $pair + 1 }] [format %.3f $seam] um apart"
    }
  }
  set north 0
  foreach bank $banks {
    if { $core_top - [lindex [box_of $bank] 3] > 2.16 } {
      incr north
    }
  }
  set east_gap [expr { $core_right - [lindex [box_of [lindex $banks end]] 2] }]
  verdict [expr { $north == 0 && $east_gap < 0.01 }] bank_group \
    "$north banks away from the north edge, group [format %.2f $east_gap] um from the east edge"
}

# Other macros: input FIFO and queues in the south-west, staging in the south-east, under the banks.
set core_middle [expr { ($core_left + $core_right) / 2.0 }]
set bank_bottom [expr { [llength $banks] ? [lindex [box_of [lindex $banks 0]] 1] : $core_top }]
foreach inst $others {
  lassign [box_of $inst] x0 y0 x1 y1
  set centre [expr { ($x0 + $x1) / 2.0 }]
  set name [$inst getName]
  if { [regexp {u_staging} $name] } {
    set ok [expr { $centre > $core_middle }]
  } elseif { [regexp {u_input_fifo|u_queue\d} $name] } {
    set ok [expr { $centre < $core_middle }]
  } else {
    set ok 0
  }
  verdict [expr { $ok && $y1 < $bank_bottom }] macro_region "$name centre x [format %.1f $centre], top [format %.1f $y1]"
}

# Macro pins on the M4 tracks
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_ys [$grid getGridY]
set track_set [dict create]
foreach y $track_ys {
  dict set track_set $y 1
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ![dict exists $track_set $centre] } {
      incr off_track
    }
  }
}
verdict [expr { $off_track == 0 }] macro_pins_on_track "$off_track macro pins off the M4 tracks"

# KEEP-OUTS, ROWS AND TAPS
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [concat $cells $taps] {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] m0 n0 m1 n1
    if { $x0 < $m1 + $halo_x - 0.001 && $x1 > $m0 - $halo_x + 0.001 && $y0 < $n1 + $halo_y - 0.001 && $y1 > $n0 - $halo_y + 0.001 } {
      incr intruders
      break
    }
  }
}
verdict [expr { $intruders == 0 }] macro_halos "$intruders cells within $halo_x x $halo_y um of a macro"

set short_rows 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [microns [$box dx]]
  set shortest [expr { min($shortest, $length) }]
  if { $length < $shortest_row } {
    incr short_rows
  }
}
verdict [expr { $short_rows == 0 }] rows "$short_rows row segments under $shortest_row um, shortest [format %.2f $shortest] um"

# A cell's two wells are shared with the rows above and below: each needs a tap in the
# cell's row or in the row sharing that well, within reach.
set tap_rows [dict create]
foreach tap $taps {
  lassign [box_of $tap] x0 y0 x1 y1
  dict lappend tap_rows [format %.3f $y0] [expr { ($x0 + $x1) / 2.0 }]
}
set row_height 0.27
proc nearest_tap { rows y x } {
  set key [format %.3f $y]
  if { ![dict exists $rows $key] } {
    return 1e9
  }
  set best 1e9
  foreach tap_x [dict get $rows $key] {
    set best [expr { min($best, abs($tap_x - $x)) }]
  }
  return $best
}
set untapped 0
set worst 0.0
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2.0 }]
  set own [nearest_tap $tap_rows $y0 $x]
  set below [expr { min($own, [nearest_tap $tap_rows [expr { $y0 - $row_height }] $x]) }]
  set above [expr { min($own, [nearest_tap $tap_rows [expr { $y0 + $row_height }] $x]) }]
  set reach [expr { max($below, $above) }]
  set worst [expr { max($worst, $reach) }]
  if { $reach > $tap_reach } {
    incr untapped
  }
}
verdict [expr { $untapped == 0 && [llength $taps] > 0 }] taps \
  "$untapped of [llength $cells] cells beyond $tap_reach um of a tap, farthest [format %.1f $worst] um"

# PINS
set south_order {}
set order_file [open $::env(LAYOUT_PIN_ORDER) r]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && [string index $line 0] ne "#" } {
    lappend south_order $line
  }
}
close $order_file

set die_left [$die xMin]
set die_bottom [$die yMin]
set south {}
set misplaced {}
set layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend misplaced "$name (no pin shape)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [regexp {^M(\d)$} $layer -> level] && $level > 7 } {
    set layers_ok 0
  }
  if { [regexp {^(s|m)_axis_} $name] } {
    if { [$box yMin] != $die_bottom } {
      lappend misplaced "$name (not south)"
    }
    lappend south [list [$box xMin] $name]
  } elseif { [$box xMin] != $die_left } {
    lappend misplaced "$name (not west)"
  }
}
verdict [expr { [llength $misplaced] == 0 }] pin_sides \
  "[llength $misplaced] pins off their edge[expr { [llength $misplaced] ? ", first [lindex $misplaced 0]" : "" }]"
set south_names [lmap item [lsort -integer -index 0 $south] { lindex $item 1 }]
set first_difference -1
for { set i 0 } { $i < max([llength $south_names], [llength $south_order]) } { incr i } {
  if { [lindex $south_names $i] ne [lindex $south_order $i] } {
    set first_difference $i
    break
  }
}
verdict [expr { $first_difference < 0 }] south_order \
  "[llength $south_names] south pins against [llength $south_order] in the pin-order file[expr { $first_difference >= 0 ? ", first difference at position $first_difference: [lindex $south_names $first_difference] for [lindex $south_order $first_difference]" : "" }]"
verdict $layers_ok pin_layers "signal pins on M7 or below"

# SCAN CHAINS
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Port reached backwards through repeaters and clock gates, or "".
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    lassign [driver_of $net] kind driver
    if { $kind ne "cell" } {
      return [expr { $kind eq "port" ? $driver : "" }]
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and ports reached forwards from a net through repeaters.
proc scan_successors { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for { set depth 0 } { $depth < 12 && [llength $nets] } { incr depth } {
    set next {}
    foreach current $nets {
      if { [dict exists $seen [$current getId]] } {
        continue
      }
      dict set seen [$current getId] 1
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop $inst]
        } elseif { [is_repeater $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set scan_flops [dict create]
set plain_flops 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if { [regexp {^SDF} $cell] } {
    dict set scan_flops $inst 0
  } elseif { [regexp {^(DFF|DHL|DLL)} $cell] } {
    incr plain_flops
  }
}
verdict [expr { $plain_flops == 0 }] scan_swap "[dict size $scan_flops] scan flops, $plain_flops other registers"

set chained 0
set domains_seen [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    verdict 0 chain "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains [dict create]
  set end ""
  set last ""
  set problem ""
  while { $net ne "NULL" } {
    set successors [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $successors flop]
    set ports [lsearch -all -inline -index 0 $successors port]
    if { [llength $flops] == 1 } {
      set flop [lindex $flops 0 1]
      if { [dict get $scan_flops $flop] } {
        set problem "loops at [$flop getName]"
        break
      }
      dict set scan_flops $flop 1
      incr length
      dict set domains [source_port [[$flop findITerm CLK] getNet]] 1
      set last $flop
      set net [[$flop findITerm QN] getNet]
    } elseif { [llength $flops] == 0 && [llength $ports] > 0 } {
      # the last flop may also drive a functional output port
      set end [lindex $ports 0 1]
      if { [lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0 } {
        set end "scan_out\[$index\]"
      }
      break
    } else {
      set problem "forks into [llength $flops] scan inputs and [llength $ports] ports"
      break
    }
  }
  incr chained $length
  set domain_list [dict keys $domains]
  foreach domain $domain_list {
    dict incr domains_seen $domain
  }
  set ending_stage 0
  if { $last ne "" } {
    set data [[$last findITerm D] getNet]
    set ending_stage [expr { $data ne "NULL" && [source_port $data] ne "" }]
  }
  set ok [expr { $problem eq "" && $end eq "scan_out\[$index\]" && [llength $domain_list] == 1
                 && [lindex $domain_list 0] ne "" && $length > 0 && $length <= $chain_limit && !$ending_stage }]
  verdict $ok chain "scan_in\[$index\] to [expr { $end eq "" ? "nothing" : $end }]: $length flops, clocks {$domain_list}[expr { $ending_stage ? ", ends on a first stage" : "" }][expr { $problem ne "" ? ", $problem" : "" }]"
}
verdict [expr { $chained == [dict size $scan_flops] }] chain_cover "$chained of [dict size $scan_flops] scan flops on a chain"
verdict [expr { [dict exists $domains_seen clk_lite] && [dict exists $domains_seen clk_core] }] chain_domains \
  "chains per clock: $domains_seen"

# scan_en reaches every SE pin, uninverted, through a buffer tree
set enable_port [$block findBTerm scan_en]
set tree [list [list [$enable_port getNet] 0]]
set reached 0
set inverted 0
set widest 0
for { set i 0 } { $i < [llength $tree] } { incr i } {
  lassign [lindex $tree $i] net parity
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} $cell] } {
      if { $parity } {
        incr inverted
      } else {
        incr reached
      }
    } elseif { [is_repeater $inst] } {
      set flip [regexp {^(INV|CKINV)} $cell]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend tree [list [$out getNet] [expr { $parity ^ $flip }]]
        }
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
verdict [expr { $reached == [dict size $scan_flops] && $inverted == 0 && $widest <= $scan_enable_fanout }] scan_enable \
  "$reached of [dict size $scan_flops] SE pins on scan_en's tree of [llength $tree] nets ($inverted inverted), largest fanout $widest"

# ROUTING LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
verdict [expr { $max_layer eq "M7" && [regexp {^M[1-7]$} $min_layer] }] routing_layers \
  "signals on $min_layer to $max_layer"
set supply_misuse 0
set high_signal 0
set top_straps 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer in {M8 M9} } {
        if { $supply } {
          incr top_straps
        } else {
          incr supply_misuse
        }
      }
    }
  }
  if { !$supply } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      foreach shape [$wire getShapes] {
        if { [regexp {^M(\d)$} [[$shape getTechLayer] getName] -> level] && $level > 7 } {
          incr high_signal
        }
      }
    }
  }
}
verdict [expr { $supply_misuse == 0 && $high_signal == 0 && $top_straps > 0 }] supply_layers \
  "$top_straps supply shapes on M8 and M9, $supply_misuse other special shapes there, $high_signal signal shapes above M7"
set supply_pins_ok 1
set supply_pins 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if { [[$box getTechLayer] getName] ne "M9" } {
          set supply_pins_ok 0
        }
      }
    }
  }
}
verdict [expr { $supply_pins_ok && $supply_pins > 0 }] supply_pins "$supply_pins supply pin shapes, all on M9: $supply_pins_ok"

if { $failures } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
