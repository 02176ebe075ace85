# NETLIST WALKS
proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [::scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# A flop whose data comes from a tie, a port or another clock root may be a
# synchronizer's first stage, and no chain may end there.
proc ::scan_unsafe_end {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [::scan_driver $net]
    if {$driver eq ""} { return 1 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[$source findITerm SCD] ne "NULL"} {
      return [expr {[::scan_clock_root [$source findITerm CLK]] ne $root}]
    }
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return 0
  }
  return 0
}

# CHAIN ORDER
# Flops fall into columns wherever a gap of over 200 um parts them, so that
# a chain crosses the partition cluster as seldom as it can, and each column
# is walked in 20 um bands of alternating direction.
proc ::scan_order {insts} {
  set points {}
  foreach inst $insts {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set columns {}
  set column {}
  set last ""
  foreach point $points {
    if {$last ne "" && [lindex $point 0] - $last > 200 * $dbu} {
      lappend columns $column
      set column {}
    }
    lappend column $point
    set last [lindex $point 0]
  }
  lappend columns $column
  set band [expr {20 * $dbu}]
  set order {}
  foreach column $columns {
    set rows {}
    foreach point $column { dict lappend rows [expr {[lindex $point 1] / $band}] $point }
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach point $row { lappend order [lindex $point 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# PORTS
proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 901 "scan port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties every scan output low; the tie goes once the port is driven.
proc ::scan_drive_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  # Every port that switches leaves through a buffer of its own: the chain's
  # last flop drives a port buffer placed at the pin, and the port its net.
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set safe [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $master "scan_port_buf_$safe"]
  set outside [odb::dbNet_create $block "scan_port_$safe"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outside
  $bterm connect $outside
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# STITCHING
# SIC_SCAN_CHAINS holds one "root:bit,bit" entry per clock root, and
# SIC_SCAN_BLOCKS one "instance:first_bit" entry per hardened partition.
proc ::scan_stitch {} {
  set block [ord::get_db_block]
  set enable [::scan_port_net $block scan_en]

  # FLOPS BY CLOCK ROOT
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $enable
    dict lappend flops [::scan_clock_root [$inst findITerm CLK]] $inst
  }

  # CHAINS
  set lengths {}
  foreach entry $::env(SIC_SCAN_CHAINS) {
    lassign [split $entry :] root bits
    set bits [split $bits ,]
    if {![dict exists $flops $root]} { utl::error FLW 902 "no scan flop is clocked from $root" }
    set order [::scan_order [dict get $flops $root]]
    dict unset flops $root
    set count [llength $order]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $order $first $last]
      for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
        if {![::scan_unsafe_end [lindex $members $index] $root]} break
      }
      set tail [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $tail]]
      set bit [lindex $bits $chain]
      set net [::scan_port_net $block "scan_in\[$bit\]"]
      foreach inst $members {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${bit}_[llength $lengths]"]
          $q connect $net
        }
      }
      ::scan_drive_output $block "scan_out\[$bit\]" $net
      lappend lengths "scan_in\[$bit\]:[llength $members]"
    }
  }
  if {[dict size $flops]} { utl::error FLW 903 "scan flops left without a chain: [dict keys $flops]" }

  # PARTITION CHAINS
  foreach entry [expr {[info exists ::env(SIC_SCAN_BLOCKS)] ? $::env(SIC_SCAN_BLOCKS) : ""}] {
    lassign [split $entry :] name base
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 904 "partition $name is missing" }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
        $iterm connect $net
      }
      ::scan_drive_output $block "scan_out\[[expr {$base + $bit}]\]" $net
    }
  }
  utl::info FLW 905 "scan chains: $lengths"
}

::scan_stitch
