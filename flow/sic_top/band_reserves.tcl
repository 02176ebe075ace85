# ROUTING RESERVES OF THE BANDS
# Global routing keeps 10% of every layer's tracks in reserve (FASTROUTE_TCL),
# which is enough in the channels and margins, where there are no cells or
# pins. The bands, where the cells are, keep more on Metal2 and Metal3, for
# pin access, as region adjustments on top of it: 0.25 and 0.3; Metal4 and
# Metal5 keep the 10%. With 0.5, 0.5, 0.15 and 0.15 the bands' vertical
# tracks overflowed in about 830 routing cells (510 in the west band), from
# the nets that run north and south to leave the bands; with 0.35 and 0.4,
# 248 overflows were left after 30 iterations, in the west band beside its
# upper SRAM (y 1,000 to 1,100 um) and at its north end.
# With the west band at 240 um, taking the layers' reserve to 0 (so that
# the channels and margins keep none) and setting the bands' reserves as
# region adjustments of 0.25, 0.3, 0.1 and 0.1 left 7,288 overflows after
# 30 iterations, on a placement that these settings route with none in 45 s.
# A region adjustment takes tracks off each routing cell of the region by
# the count that the fraction gives of its full capacity; over a macro, or
# in a cell that a macro half covers, that underflows. So the regions keep
# 10 um clear of every macro's outline.
proc ::sic_free_boxes {band blocks} {
  lassign $band x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    lappend ys [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]
  }
  set ys [lsort -real -unique $ys]
  set boxes {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    if {$high - $low < 1.0} continue
    set cuts {}
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $low || $by0 >= $high || $bx1 <= $x0 || $bx0 >= $x1} continue
      lappend cuts [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
    }
    set start $x0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 - $start >= 1.0} { lappend boxes [list $start $low $c0 $high] }
      set start [expr {max($start, $c1)}]
    }
    if {$x1 - $start >= 1.0} { lappend boxes [list $start $low $x1 $high] }
  }
  return $boxes
}

proc ::sic_band_reserves {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set keep 10.0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { utl::error FLW 940 "macro [$inst getName] is not placed at global routing" }
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu - $keep}] [expr {[$box yMin] / $dbu - $keep}] \
                         [expr {[$box xMax] / $dbu + $keep}] [expr {[$box yMax] / $dbu + $keep}]]
  }
  set die [$block getDieArea]
  set west [expr {[[[$block findInst u_path_hh] getBBox] xMin] / $dbu}]
  set east [expr {[[[$block findInst u_path_vh] getBBox] xMax] / $dbu}]
  set low [expr {[$die yMin] / $dbu}]
  set high [expr {[$die yMax] / $dbu}]
  set bands [list [list [expr {[$die xMin] / $dbu}] $low $west $high] \
                  [list $east $low [expr {[$die xMax] / $dbu}] $high]]
  set count 0
  foreach band $bands {
    foreach box [::sic_free_boxes $band $macros] {
      incr count
      foreach {layer target} {Metal2 0.25 Metal3 0.3} {
        set_global_routing_region_adjustment $box -layer $layer \
          -adjustment [format %.3f [expr {1 - (1 - $target) / 0.9}]]
      }
    }
  }
  utl::info FLW 941 "band reserves in $count regions"
}
::sic_band_reserves
