set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# A macro's lower edge sits on a multiple of 2.16 um, so its M4 pins stay on the M4 tracks
# (0.048 um pitch) and its edge on a row boundary (0.27 um) in every orientation used.
set grid 2.16

proc find_macro { block master pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc snap_down { value step } {
  return [expr { $step * floor($value / $step + 1e-6) }]
}

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# HISTORY BANKS
# Four facing pairs along the north edge. The west bank of a pair is mirrored so that both
# face the channel between them with their pins; pairs stand back to back.
set channel 20.0
# A bank's number stands in its name, as u_history_bank3 or as g_bank[3] above u_history_bank.
set numbered {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_2048x39" } {
    continue
  }
  if { ![regexp {u_history_bank(\d+)} [$inst getName] -> number]
       && ![regexp {\[(\d+)\\?\]\W+u_history_bank\M} [$inst getName] -> number] } {
    utl::error FLW 911 "history bank [$inst getName] has no bank number in its name"
  }
  lappend numbered [list $number $inst]
}
set banks [lmap item [lsort -integer -index 0 $numbered] { lindex $item 1 }]
if { [llength $banks] != 8 || [lsort -unique -integer [lmap item $numbered { lindex $item 0 }]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 912 "expected history banks 0 to 7, found [llength $banks]"
}
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set pair_width [expr { 2 * $bank_width + $channel }]
set group_left [expr { $core_right - 4 * $pair_width }]
set bank_y [snap_down [expr { $core_top - $bank_height }] $grid]

for { set pair 0 } { $pair < 4 } { incr pair } {
  set west_x [expr { $group_left + $pair * $pair_width }]
  set east_x [expr { $west_x + $bank_width + $channel }]
  put_macro [lindex $banks [expr { 2 * $pair }]] $west_x $bank_y MY
  put_macro [lindex $banks [expr { 2 * $pair + 1 }]] $east_x $bank_y R0
}

# SOUTH STRIP
# A strip along the south edge holds the stream boundary registers under the macros.
set strip 21.6
set south_y [expr { [snap_down $core_bottom $grid] + $strip }]

# Sequence queues at the west edge, facing the parser; input FIFO east of the parser,
# facing the literal path and the copier. The queues stand one grid step apart: abutted, the
# upper one's lowest read pin has no room to leave past the lower one's corner.
set queue0 [find_macro $block fakeram7_128x64 {u_queue0\M}]
set queue1 [find_macro $block fakeram7_128x64 {u_queue1\M}]
put_macro $queue0 $core_left $south_y MY
put_macro $queue1 $core_left [expr { $south_y + [macro_height $queue0] + $grid }] MY

set parser_width 27.0
set fifo [find_macro $block fakeram7_64x256 {u_input_fifo\M}]
set fifo_x [expr { $core_left + [macro_width $queue0] + $parser_width }]
put_macro $fifo $fifo_x $south_y MY

# Output staging flush with the east edge, facing the assembler.
set staging [find_macro $block fakeram7_64x256 {u_staging\M}]
put_macro $staging [expr { $core_right - [macro_width $staging] }] $south_y R0

# CHANNEL BLOCKAGES
# The channel between banks 6 and 7 opens onto the 9 um corridor over the staging buffer, which
# carries their read data west: no logic there.
set staging_box [$staging getBBox]
create_blockage -soft -region [list [ord::dbu_to_microns [$staging_box xMin]] \
  [ord::dbu_to_microns [$staging_box yMax]] $core_right $bank_y]

# The 256-bit macros bring 512 pins out within 32 um of their edge; a strip beside that edge
# is kept free of logic so the wires can leave on M4 before they turn.
set escape 5.0
set fifo_pins [expr { $fifo_x + [macro_width $fifo] }]
create_blockage -soft -region [list $fifo_pins $south_y [expr { $fifo_pins + $escape }] \
  [expr { $south_y + [macro_height $fifo] }]]
set staging_pins [expr { $core_right - [macro_width $staging] }]
create_blockage -soft -region [list [expr { $staging_pins - $escape }] $south_y $staging_pins \
  [expr { $south_y + [macro_height $staging] }]]
