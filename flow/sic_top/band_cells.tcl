# CELLS OVER THE PARTITION CLUSTER
# The channels, margins and halos have no rows, but global placement and
# repair can leave a cell there, pulled between the bands (an XPIC register
# read by the west band sat in the horizontal channel, 230 um from a row).
# Each such cell moves to the nearer band's edge at its height, for the
# legalizer to settle.
proc ::sic_cells_to_bands {} {
  set block [ord::get_db_block]
  set west [expr {[[[$block findInst u_path_hh] getBBox] xMin] - round(20.0 * [$block getDefUnits])}]
  set east [expr {[[[$block findInst u_path_vh] getBBox] xMax] + round(20.0 * [$block getDefUnits])}]
  set middle [expr {($west + $east) / 2}]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x <= $west || $x >= $east} continue
    set width [[$inst getMaster] getWidth]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    if {$x < $middle} {
      $inst setLocation [expr {$west - $width}] $y
    } else {
      $inst setLocation $east $y
    }
    incr moved
  }
  utl::info FLW 950 "cells moved out of the partition cluster: $moved"
  return $moved
}
