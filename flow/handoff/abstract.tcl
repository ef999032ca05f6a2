read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# SUPPLY PINS
# The grid's pins are its M9 straps. The M8 straps join them as pin shapes, so that the top can
# reach the block's supply from either layer.
set supply_layers {M8 M9}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
  set pinned {}
  foreach box [$bpin getBoxes] {
    lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lindex $shape 0] ni $supply_layers || $shape in $pinned} continue
      odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
      lappend pinned $shape
    }
  }
  puts "abstract: $net_name pin has [llength $pinned] shapes on $supply_layers"
}

# ABSTRACT
# Every occupied layer is blocked over the whole block. Only M1 to M7 are kept: the cells' implant
# layers mean nothing to the top, and M8 and M9 carry nothing but the supply pins.
set whole [file join $::env(HANDOFF_SCRATCH) dcmp_whole.lef]
write_abstract_lef -bloat_occupied_layers $whole

set blocked {M1 M2 M3 M4 M5 M6 M7}
set in [open $whole]
set out [open $::env(HANDOFF_LEF) w]
set in_obs 0
set keep 1
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $blocked}]
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out

# NETLIST
# Taps, fill and decaps have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
