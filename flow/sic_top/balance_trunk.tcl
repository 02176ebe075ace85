# BALANCE OF THE TWO BANDS' TREES
# The tree builder balances each band's tree, partitions' insertion delay
# included, but not the two bands against each other across the trunk that
# it leaves as it is: on the placed top it delayed the west band's tap by
# about 1 ns too much. Here the mean clock arrival of the core registers
# under each tap is measured at the slow corner, and delay buffers are
# taken out of the chain that the tree builder put ahead of the later tap's
# driver, one at a time while that brings the means closer.
proc ::sic_band_means {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set north [[$block findInst u_path_hh] getBBox]
  set east_column [[$block findInst u_path_vh] getBBox]
  set middle [expr {([$north xMin] + [$east_column xMax]) / 2.0 / [$block getDefUnits]}]
  set sums {west 0.0 east 0.0}
  set counts {west 0 east 0}
  set clock [sta::find_clock clk]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    set odb_inst [sta::sta_to_db_inst $inst]
    set box [$odb_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set side [expr {$x < $middle ? "west" : "east"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    dict incr counts $side
    dict set sums $side [expr {[dict get $sums $side] + $arrival}]
  }
  foreach side {west east} {
    if {![dict get $counts $side]} { utl::error FLW 931 "no core register under the $side tap" }
  }
  return [list [expr {[dict get $sums west] / [dict get $counts west]}] \
               [expr {[dict get $sums east] / [dict get $counts east]}]]
}

# The delay buffers in series ahead of a driver, nearest first.
proc ::sic_delay_chain {driver} {
  set chain {}
  set iterm [[ord::get_db_block] findInst $driver]
  set net [[$iterm findITerm A] getNet]
  while {1} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source [$candidate getInst] }
    }
    if {$source eq "" || ![string match delaybuf_* [$source getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain $source
    set net [[$source findITerm A] getNet]
  }
  return $chain
}

# Takes one buffer out: its loads move to its input net.
proc ::sic_bypass {inst} {
  set block [ord::get_db_block]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc ::sic_balance_trunk {} {
  lassign [::sic_band_means] west east
  utl::info FLW 930 [format "band clock means before balance: west %.3f ns, east %.3f ns" $west $east]
  set removed 0
  for {set round 0} {$round < 40} {incr round} {
    set late [expr {$west > $east ? "clk_west_drv" : "clk_trunk_drv"}]
    set chain [::sic_delay_chain $late]
    if {![llength $chain]} break
    set gap [expr {abs($west - $east)}]
    set buffer [lindex $chain 0]
    set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] \
                  - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$step >= 2 * $gap} break
    ::sic_bypass $buffer
    incr removed
    lassign [::sic_band_means] west east
  }
  utl::info FLW 932 [format "band clock means after removing %d delay buffers: west %.3f ns, east %.3f ns" \
    $removed $west $east]
}

::sic_balance_trunk
