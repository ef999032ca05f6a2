# A hard placement blockage on the site each side of every spare cell keeps other cells a site
# away, so that a spare's pins can be reached later in metal alone. The placer's padding is not
# kept in the database, and the blockages must go before fill: a site left empty breaks the
# n-well between a spare and its row's taps.
namespace eval spare_padding {}

proc spare_padding::site { block } {
  set site [[lindex [$block getRows] 0] getSite]
  return [list [$site getWidth] [$site getHeight]]
}

proc spare_padding::add { block } {
  lassign [spare_padding::site $block] width height
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr { [$box xMin] - $width }] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr { [$box xMax] + $width }] [$box yMax]
    incr count 2
  }
  utl::info FLW 1011 "$count one-site blockages beside spare cells"
}

proc spare_padding::remove { block } {
  lassign [spare_padding::site $block] width height
  set count 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box dx] == $width && [$box dy] == $height } {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  utl::info FLW 1012 "$count one-site blockages beside spare cells removed"
}
