# Spare cell groups, placed after the first global placement so that their sites follow the
# logic, and before the chains are stitched so that the spare flops join them. Group content and
# the number of groups per area come from spare_plan.txt; the sites are found here.
namespace eval spare {}

# PLAN
proc spare::read_plan { path } {
  set cells {}
  set areas {}
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
      continue
    }
    switch -- [lindex $words 0] {
      cell {
        if { [llength $words] != 5 } {
          utl::error FLW 1000 "spare plan line $number: cell KIND MASTER COUNT TIE"
        }
        lappend cells [lrange $words 1 end]
      }
      area {
        if { [llength $words] != 5 } {
          utl::error FLW 1000 "spare plan line $number: area NAME GROUPS UNIT CLOCKS"
        }
        lappend areas [lrange $words 1 end]
      }
      default {
        utl::error FLW 1000 "spare plan line $number: unknown entry [lindex $words 0]"
      }
    }
  }
  close $channel
  return [list $cells $areas]
}

proc spare::output_mterm { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      return $mterm
    }
  }
  utl::error FLW 1001 "[$master getName] has no signal output"
}

# Mean of the points nearest each centre, from centres spread along x.
proc spare::cluster { points count } {
  set sorted [lsort -real -index 0 $points]
  set size [llength $sorted]
  set centres {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend centres [lindex $sorted [expr { int(($index + 0.5) * $size / $count) }]]
  }
  for { set round 0 } { $round < 12 } { incr round } {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for { set index 0 } { $index < $count } { incr index } {
        lassign [lindex $centres $index] cx cy
        set distance [expr { ($x - $cx) ** 2 + ($y - $cy) ** 2 }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr { $sx + $x }] [expr { $sy + $y }] [expr { $n + 1 }]]
    }
    for { set index 0 } { $index < $count } { incr index } {
      lassign [lindex $sums $index] sx sy n
      if { $n > 0 } {
        lset centres $index [list [expr { $sx / $n }] [expr { $sy / $n }]]
      }
    }
  }
  return $centres
}

# The first net from the clock port, through buffers only, that clocks scan flops.
proc spare::clock_net { block port } {
  set nets [list [[$block findBTerm $port] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [regexp {^SDF} $cell] && $pin eq "CLK" } {
          return $net
        }
        if { [regexp {^(BUF|HB)} $cell] && $pin eq "A" } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 1010 "no ungated clock net of $port reaches a scan flop"
}

proc spare::overlaps { intervals from to } {
  foreach interval $intervals {
    if { $from < [lindex $interval 1] && [lindex $interval 0] < $to } {
      return 1
    }
  }
  return 0
}

proc spare::inside { intervals from to } {
  foreach interval $intervals {
    if { [lindex $interval 0] <= $from && $to <= [lindex $interval 1] } {
      return 1
    }
  }
  return 0
}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [expr { double([$spare_block getDbUnitsPerMicron]) }]
lassign [spare::read_plan [file join [file dirname [info script]] spare_plan.txt]] spare_cells spare_areas

# ROWS AND FIXED CELLS
# Rows are split around the macros and their halos, so a group that sits on rows misses them.
set spare_row_height 0
set spare_site 0
set spare_rows [dict create]
foreach row [$spare_block getRows] {
  set site [$row getSite]
  set spare_site [$site getWidth]
  set spare_row_height [$site getHeight]
  lassign [$row getOrigin] x y
  set end [expr { $x + [$row getSiteCount] * [$row getSpacing] }]
  dict lappend spare_rows $y [list $x $end]
  dict set spare_orient $y [$row getOrient]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set spare_taken [dict create]
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $spare_row_height } {
    dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
  }
}
set spare_blockages {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# LOGIC AFTER THE FIRST PLACEMENT
set spare_points {}
set spare_unit_points [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  lappend spare_points $point
  dict lappend spare_unit_points [lindex [split [$inst getName] .] 0] $point
}

# GROUP CENTRES
set spare_targets {}
foreach area $spare_areas {
  lassign $area name groups unit clocks
  switch -- $name {
    channel {
      set banks {}
      foreach inst [$spare_block getInsts] {
        if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } {
          lappend banks [list [[$inst getBBox] xMin] $inst]
        }
      }
      set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
      if { [llength $banks] != 2 * $groups } {
        utl::error FLW 1002 "[llength $banks] history banks for $groups bank channels"
      }
      for { set pair 0 } { $pair < $groups } { incr pair } {
        set west [[lindex $banks [expr { 2 * $pair }]] getBBox]
        set east [[lindex $banks [expr { 2 * $pair + 1 }]] getBBox]
        set x0 [$west xMax]
        set x1 [$east xMin]
        set y0 [expr { min([$west yMin], [$east yMin]) }]
        set y1 [expr { max([$west yMax], [$east yMax]) }]
        # The channel's logic gathers at its mouth, under the banks; the group stands inside
        # the channel, 5 um above the mouth unless the logic reaches further in.
        set mouth [expr { 40.0 * [$spare_block getDbUnitsPerMicron] }]
        set inside {}
        foreach point $spare_points {
          lassign $point x y
          if { $x > $x0 && $x < $x1 && $y > $y0 - $mouth && $y < $y1 } {
            lappend inside $point
          }
        }
        if { [llength $inside] == 0 } {
          utl::error FLW 1003 "no logic in or under bank channel $pair"
        }
        lassign [lindex [spare::cluster $inside 1] 0] cx cy
        set cy [expr { max($cy, $y0 + 5.0 * [$spare_block getDbUnitsPerMicron]) }]
        lappend spare_targets [list $name $clocks $cx $cy]
      }
    }
    grid {
      set pitch [expr { 30.0 * [$spare_block getDbUnitsPerMicron] }]
      set bins [dict create]
      foreach point $spare_points {
        lassign $point x y
        set key [list [expr { int($x / $pitch) }] [expr { int($y / $pitch) }]]
        if { [dict exists $bins $key] } {
          lassign [dict get $bins $key] n sx sy
        } else {
          lassign {0 0.0 0.0} n sx sy
        }
        dict set bins $key [list [expr { $n + 1 }] [expr { $sx + $x }] [expr { $sy + $y }]]
      }
      set ranked {}
      dict for {key sums} $bins {
        lassign $sums n sx sy
        lappend ranked [list $n [expr { $sx / $n }] [expr { $sy / $n }]]
      }
      # A grid square whose logic lies within two thirds of a pitch of a chosen centre is served.
      set near [expr { 2.0 * $pitch / 3.0 }]
      set chosen 0
      foreach item [lsort -integer -decreasing -index 0 $ranked] {
        lassign $item n x y
        set served 0
        foreach target $spare_targets {
          if { abs([lindex $target 2] - $x) + abs([lindex $target 3] - $y) < $near } {
            set served 1
            break
          }
        }
        if { $served } {
          continue
        }
        lappend spare_targets [list $name $clocks $x $y]
        if { [incr chosen] == $groups } {
          break
        }
      }
      if { $chosen < $groups } {
        utl::error FLW 1004 "$chosen grid squares hold logic away from other groups, $groups planned"
      }
    }
    default {
      if { ![dict exists $spare_unit_points $unit] } {
        utl::error FLW 1005 "no placed cell of $unit for spare area $name"
      }
      foreach centre [spare::cluster [dict get $spare_unit_points $unit] $groups] {
        lappend spare_targets [list $name $clocks {*}$centre]
      }
    }
  }
}

# GROUP LAYOUT
# Four rows of cells, each cell a site clear of the next, widest cells spread first.
set spare_members {}
foreach cell $spare_cells {
  lassign $cell kind master_name count tie
  set master [$spare_db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 1006 "no cell $master_name for spare $kind"
  }
  for { set index 0 } { $index < $count } { incr index } {
    set name [expr { $count == 1 && $tie eq "-" ? $kind : "${kind}_$index" }]
    lappend spare_members [list $name $kind $index $master $tie [$master getWidth]]
  }
}
set spare_layout [lrepeat 4 {}]
set spare_widths [lrepeat 4 0]
foreach member [lsort -integer -decreasing -index 5 $spare_members] {
  set row 0
  for { set index 1 } { $index < 4 } { incr index } {
    if { [lindex $spare_widths $index] < [lindex $spare_widths $row] } {
      set row $index
    }
  }
  lset spare_layout $row [list {*}[lindex $spare_layout $row] $member]
  lset spare_widths $row [expr { [lindex $spare_widths $row] + [lindex $member 5] + $spare_site }]
}
set spare_width [expr { [tcl::mathfunc::max {*}$spare_widths] + $spare_site }]

# SITES
# Candidate corners are tried nearest first, up to 80 rows and 900 sites from the centre. A grid
# square's logic centre can fall on a pair of abutting banks, 20 um from the nearest rows.
set spare_offsets {}
for { set dy -80 } { $dy <= 80 } { incr dy } {
  for { set dx -90 } { $dx <= 90 } { incr dx } {
    lappend spare_offsets [list [expr { abs($dx) * 10 * $spare_site + abs($dy) * $spare_row_height }] $dx $dy]
  }
}
set spare_offsets [lsort -integer -index 0 $spare_offsets]

set scan_enable_net [[$spare_block findBTerm scan_en] getNet]
set spare_clock_nets [dict create]
set spare_record {}
set spare_group 0
set spare_made {}
foreach target $spare_targets {
  lassign $target area clocks tx ty
  set group [format g%02d $spare_group]
  set row_index -1
  set best -1
  for { set index 0 } { $index < [llength $spare_row_ys] } { incr index } {
    set distance [expr { abs([lindex $spare_row_ys $index] + 2 * $spare_row_height - $ty) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set row_index $index
    }
  }
  set x_centre [expr { round(($tx - $spare_width / 2.0) / $spare_site) * $spare_site }]
  set found 0
  foreach offset $spare_offsets {
    lassign $offset distance dx dy
    set first [expr { $row_index + $dy }]
    if { $first < 1 || $first + 4 >= [llength $spare_row_ys] } {
      continue
    }
    set x0 [expr { $x_centre + $dx * 10 * $spare_site }]
    set x1 [expr { $x0 + $spare_width }]
    set y0 [lindex $spare_row_ys $first]
    set y1 [expr { $y0 + 4 * $spare_row_height }]
    if { [lindex $spare_row_ys [expr { $first + 3 }]] != $y0 + 3 * $spare_row_height } {
      continue
    }
    set fits 1
    for { set row 0 } { $row < 4 && $fits } { incr row } {
      set y [lindex $spare_row_ys [expr { $first + $row }]]
      if { ![spare::inside [dict get $spare_rows $y] $x0 $x1]
           || ([dict exists $spare_taken $y] && [spare::overlaps [dict get $spare_taken $y] $x0 $x1]) } {
        set fits 0
      }
    }
    foreach box $spare_blockages {
      lassign $box bx0 by0 bx1 by1
      if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
        set fits 0
      }
    }
    if { $fits } {
      set found 1
      break
    }
  }
  if { !$found } {
    utl::error FLW 1007 "no free site for spare group $group of $area near ([expr { $tx / $spare_dbu }], [expr { $ty / $spare_dbu }]) um"
  }

  # CELLS AND TIES
  set tie_nets [dict create]
  foreach kind {hi lo} {
    dict set tie_nets [expr { $kind eq "hi" ? "high" : "low" }] [odb::dbNet_create $spare_block "spare_${group}_$kind"]
  }
  lappend spare_record [format "group %s %s %.3f %.3f" $group $area [expr { $tx / $spare_dbu }] [expr { $ty / $spare_dbu }]]
  set flop_index 0
  for { set row 0 } { $row < 4 } { incr row } {
    set y [lindex $spare_row_ys [expr { $first + $row }]]
    set x [expr { $x0 + $spare_site }]
    foreach member [lindex $spare_layout $row] {
      lassign $member name kind index master tie width
      set inst [odb::dbInst_create $spare_block $master "spare_${group}_$name"]
      $inst setOrient [dict get $spare_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr { $x + $width + $spare_site }]
      lappend spare_made $inst
      switch -- $kind {
        tiehi { [$inst getITerm [spare::output_mterm $master]] connect [dict get $tie_nets high] }
        tielo { [$inst getITerm [spare::output_mterm $master]] connect [dict get $tie_nets low] }
        flop {
          set clock [lindex [split $clocks ,] $flop_index]
          incr flop_index
          if { ![dict exists $spare_clock_nets $clock] } {
            dict set spare_clock_nets $clock [spare::clock_net $spare_block $clock]
          }
          [$inst findITerm D] connect [dict get $tie_nets $tie]
          [$inst findITerm SE] connect $scan_enable_net
          [$inst findITerm CLK] connect [dict get $spare_clock_nets $clock]
        }
        default {
          foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } {
              $iterm connect [dict get $tie_nets $tie]
            }
          }
          $inst setDoNotTouch 1
        }
      }
      if { $kind in {tiehi tielo} } {
        $inst setDoNotTouch 1
      }
      lassign [$inst getLocation] lx ly
      lappend spare_record [list spare $group $kind $index [$inst getName] [$master getName] $lx $ly \
        [expr { [$inst getOrient] eq "R0" ? "N" : "FS" }]]
    }
  }

  for { set row 0 } { $row < 4 } { incr row } {
    dict lappend spare_taken [lindex $spare_row_ys [expr { $first + $row }]] \
      [list [expr { $x0 - 2 * $spare_site }] [expr { $x1 + 2 * $spare_site }]]
  }
  utl::info FLW 1008 [format "spare group %s (%s) at (%.2f, %.2f) um, %.2f um from its centre" $group $area \
    [expr { $x0 / $spare_dbu }] [expr { $y0 / $spare_dbu }] [expr { $distance / $spare_dbu }]]
  incr spare_group
}
global_connect
source [file join [file dirname [info script]] spare_padding.tcl]
spare_padding::add $spare_block

set spare_file [open [file join $::env(RESULTS_DIR) spares_inserted.txt] w]
foreach line $spare_record {
  puts $spare_file [join $line " "]
}
close $spare_file
utl::info FLW 1009 "[llength $spare_made] spare cells in $spare_group groups"
