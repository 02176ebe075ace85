# ANTENNA DIODES AT THE SRAMS' INPUTS
# The antenna rule, as measured on the GDS, counts the SRAM's own wiring
# and gates behind each input pin, which the router's check knows only from
# the values in the SRAM's LEF. Nets into SRAM inputs broke the rule in the
# GDS while check_antennas passed. Before global routing, a diode goes
# beside every input of every SRAM, just outside the edge that holds the
# pin, so that the short wire from the pin joins it on a low metal. The
# caller legalizes the diodes (detailed_placement), which moves each to the
# nearest row outside the SRAM's halo. A diode on every input, not only on
# the nets that the router flags, since a new route moves the faults to
# other nets.
proc ::sic_sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach inst [$block getInsts] {
    set macro [$inst getMaster]
    if {![$macro isBlock] || ![string match RM_IHPSG13_* [$macro getName]]} continue
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      # The macro edge nearest the pin, and the diode just outside it.
      set gaps [list \
        south [expr {$cy - [$ibox yMin]}] north [expr {[$ibox yMax] - $cy}] \
        west [expr {$cx - [$ibox xMin]}] east [expr {[$ibox xMax] - $cx}]]
      set side south
      set best [lindex $gaps 1]
      foreach {name gap} $gaps {
        if {$gap < $best} { set side $name; set best $gap }
      }
      switch $side {
        south { set x [expr {$cx - $width / 2}]; set y [expr {[$ibox yMin] - $height}] }
        north { set x [expr {$cx - $width / 2}]; set y [$ibox yMax] }
        west  { set x [expr {[$ibox xMin] - $width}]; set y [expr {$cy - $height / 2}] }
        east  { set x [$ibox xMax]; set y [expr {$cy - $height / 2}] }
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      set diode [odb::dbInst_create $block $master "sram_diode_$count"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 911 "SRAM diodes: $count at SRAM inputs"
  return $count
}

# After legalization: how far each SRAM diode lies from its pin, as a check
# that each landed beside it.
proc ::sic_sram_diode_report {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set worst 0.0
  set worst_name ""
  set count 0
  foreach diode [$block getInsts] {
    if {![string match sram_diode_* [$diode getName]]} continue
    set net [[$diode findITerm A] getNet]
    set dbox [$diode getBBox]
    set best ""
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set box [$iterm getBBox]
      set dx [expr {max(0, max([$box xMin] - [$dbox xMax], [$dbox xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$dbox yMax], [$dbox yMin] - [$box yMax]))}]
      set distance [expr {double($dx + $dy) / $units}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best eq ""} { utl::error FLW 912 "SRAM diode [$diode getName] has no SRAM pin on its net" }
    if {$best > $worst} { set worst $best; set worst_name [$diode getName] }
    incr count
  }
  utl::info FLW 913 [format "SRAM diodes: %d placed, farthest %.2f um from its pin (%s)" $count $worst $worst_name]
}
