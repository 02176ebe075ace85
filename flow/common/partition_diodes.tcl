# ANTENNA DIODES AT THE PARTITIONS' EDGE
# The partitions' abstract views carry no antenna values, so a net that
# crosses a partition's edge can break the antenna rule in the GDS while the
# router's own check passes. Before global routing, a diode goes beside each
# partition input, and beside each gate that a partition output drives; the
# router's repair then works on the rest.
proc ::sic_diode_at {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc ::sic_partition_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sic_path"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        ::sic_diode_at $block $master $net [$box xMin] [$box yMin] "diode_[$inst getName]_[string map {[ _ ] _} $pin]"
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {[[[$load getInst] getMaster] isBlock]} continue
          set box [[$load getInst] getBBox]
          ::sic_diode_at $block $master $net [$box xMin] [$box yMin] "diode_[$inst getName]_[string map {[ _ ] _} $pin]_$loads"
          incr loads
        }
      }
    }
  }
  utl::info FLW 910 "partition diodes: $inputs at partition inputs, $loads at gates that partitions drive"
  global_connect
  detailed_placement
  check_placement
}

::sic_partition_diodes
