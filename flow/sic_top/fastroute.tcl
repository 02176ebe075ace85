source flow/common/fastroute.tcl
# The clock nets of the top route on Metal4 and Metal5, whose resistance is
# a quarter of Metal2's: the trunk crosses the 2 mm channel unbuffered.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The channels and margins between the partitions hold no cells and no
# pins, so the reserve that the layer adjustments keep for pin access is not
# needed there: every net between the bands crosses them (about 260 on the
# first routed top), and with the stock reserve they overflowed. The layers
# keep a reserve of 10% everywhere, and the two bands, where the cells are,
# get reserves of 0.5 on Metal2 and Metal3 and 0.15 above as region
# adjustments on top of it. Metal2 keeps less than in the partition (0.65),
# because the nets that leave the bands run north and south in them.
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

proc ::sic_band_adjustments {} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.1
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set keep 10.0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Before the macros are placed (the floorplan stage reads this file
    # too) nothing is routed, and the layer reserves alone stand.
    if {![$inst isPlaced]} {
      utl::info FLW 940 "macros not placed yet: no band reserves"
      return
    }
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
      foreach {layer target} {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
        set_global_routing_region_adjustment $box -layer $layer \
          -adjustment [format %.3f [expr {1 - (1 - $target) / 0.9}]]
      }
    }
  }
  utl::info FLW 941 "band reserves in $count regions"
}
::sic_band_adjustments
