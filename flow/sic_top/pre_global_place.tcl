# COMBINERS' SECOND STAGE ANCHORED AT THE EAST BAND'S EDGE
# Each combiner's second stage has one clock from its stations to y: a
# 17-bit subtraction and the saturation behind it (Specification, Latency
# budgets, clock 7). Global placement put that logic over the partition
# cluster, between the partial sums' west registers and the east band, and
# the band assignment then moved about 450 cells of each combiner into the
# nearest 25 um bins with room, in database order: the stage lay scattered
# over 165 x 480 um beside the channel's east mouth, its carry chain ran
# 574 um through 28 gates, and u_combiner_h's y missed setup by 0.333 ns at
# sign-off with all eight useful-skew buffers on its clock (run top, reset
# third stage).
#
# Here the stage's registers are fixed before global placement, in the
# order of the data: each bit of the landed east estimate (station_est_*)
# on the row of its partition pin at the band's edge, the partial sum's
# station of the same lane and bit beside it, and the y bit of that lane and
# bit 60 um further east. Global placement then places the subtraction and
# the saturation between them, in the east band, and the registers are
# released for legalization after it (post_global_place.tcl).
#
# Placing the moved cells again by lane, bit and logic level in the free
# room around their mean height was tried first: the room there is uneven,
# and the carry chain came out longer (667 um against 574).

proc ::sic_anchor_key {name} {
  if {[regexp {^u_combiner_[hv]/station_(est_)?([iq])\\?\[([0-9]+)\\?\]} $name -> est lane bit]} {
    return [list [expr {$est ne "" ? "est" : "station"}] $lane $bit]
  }
  if {[regexp {^u_combiner_[hv]/y\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return [list y [expr {$bit >= 12 ? "q" : "i"}] [expr {$bit % 12}]]
  }
  return ""
}

proc ::sic_anchor_combiners {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set row [expr {round(3.78 * $units)}]
  set site [expr {round(0.48 * $units)}]
  set halo [expr {round(20.0 * $units)}]
  set east_edge [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set x_est [expr {(($east_edge + $site - [$core xMin]) / $site) * $site + [$core xMin]}]
  set ::sic_anchored {}
  foreach combiner {u_combiner_h u_combiner_v} {
    set registers [dict create]
    set width 0
    foreach inst [$block getInsts] {
      if {![string match "$combiner/*" [$inst getName]]} continue
      set key [::sic_anchor_key [$inst getName]]
      if {$key eq ""} continue
      dict set registers $key $inst
      set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    if {[dict size $registers] != 90} {
      utl::error FLW 970 "anchors: $combiner has [dict size $registers] second-stage registers, not 90"
    }
    set columns [dict create \
      est $x_est \
      station [expr {$x_est + $width + 2 * $site}] \
      y [expr {$x_est + 2 * $width + 4 * $site + round(60.0 * $units)}]]
    # The row of each lane and bit: that of its estimate pin.
    set rows [dict create]
    foreach lane {i q} {
      for {set bit 0} {$bit < 16} {incr bit} {
        set inst [dict get $registers [list est $lane $bit]]
        set net [[$inst findITerm D] getNet]
        set pin ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
        }
        if {$pin eq ""} { utl::error FLW 971 "anchors: [$inst getName] has no partition pin on its D net" }
        set box [$pin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set rows [list $lane $bit] [expr {(($y - [$core yMin]) / $row) * $row + [$core yMin]}]
      }
      dict set rows [list $lane 16] [expr {[dict get $rows [list $lane 15]] + $row}]
    }
    set taken [dict create]
    set placed 0
    dict for {key inst} $registers {
      lassign $key kind lane bit
      set x [dict get $columns $kind]
      set want [dict get $rows [list $lane $bit]]
      # The nearest free row of the column.
      for {set step 0} {$step < 100} {incr step} {
        set y [expr {$want + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $row}]
        if {$y >= [$core yMin] && $y + $row <= [$core yMax] && ![dict exists $taken "$kind,$y"]} break
      }
      dict set taken "$kind,$y" 1
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::sic_anchored $inst
      incr placed
    }
    set low [tcl::mathfunc::min {*}[dict values $rows]]
    set high [tcl::mathfunc::max {*}[dict values $rows]]
    utl::info FLW 973 [format "anchors: %s, %d second-stage registers fixed at x %.2f to %.2f um, rows %.2f to %.2f um" \
      $combiner $placed [expr {$x_est / double($units)}] [expr {[dict get $columns y] / double($units)}] \
      [expr {$low / double($units)}] [expr {$high / double($units)}]]
  }
}

proc ::sic_release_combiner_anchors {} {
  foreach inst $::sic_anchored { $inst setPlacementStatus PLACED }
  utl::info FLW 974 "anchors: [llength $::sic_anchored] second-stage registers released"
}

::sic_anchor_combiners
