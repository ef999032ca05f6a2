# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the
# registers around them. Their clock pins leave the tree for now and join the register tree
# once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 940 "macro [$inst getName] has no connected clock pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins taken off the clock net"
