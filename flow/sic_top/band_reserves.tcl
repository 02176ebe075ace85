# ROUTING RESERVES OF THE BANDS
# The layers keep a reserve of 5% of their tracks, set here over the 10%
# that FASTROUTE_TCL sets at the floorplan: the channels and margins hold
# no cells or pins, and with 10% the north margin's west end, where the
# nets from the west band turn east, was left 2 tracks over, which stopped
# the stage at the antenna repair (runs/top_route_third.rst). On the same
# tree database, 5% on all four layers routed with no overflow in 1 min
# 47 s (demand 408,886); 5% on Metal3 and Metal5 alone also routed clean,
# in 2 min 42 s.
# The bands, where the cells are, keep more on Metal2 and Metal3, for pin
# access, as region adjustments of 0.167 and 0.222. Those values were first
# derived as 0.25 and 0.3 of the full capacity, on the belief that a region
# adjustment applies on top of the layer's reserve; but with Metal3 and
# Metal5 at 5% and the regions raised to match that belief (0.263 on
# Metal3, 0.053 on Metal5), 96 routing cells of the west band overflowed,
# so they are kept as the values that route. Metal4 and Metal5 keep the layers' reserve.
# With 0.5, 0.5, 0.15 and 0.15 the bands' vertical tracks overflowed in
# about 830 routing cells (510 in the west band), from the nets that run
# north and south to leave the bands; with 0.35 and 0.4, 248 overflows were
# left after 30 iterations, in the west band beside its upper SRAM (y 1,000
# to 1,100 um) and at its north end (west band 192 um then).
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
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.05
  }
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
      foreach {layer adjustment} {Metal2 0.167 Metal3 0.222} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
      }
    }
  }
  utl::info FLW 941 "band reserves in $count regions"
}
::sic_band_reserves
