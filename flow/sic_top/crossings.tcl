# NETS BETWEEN THE BANDS
# A net between the bands runs about 2 mm over the channel or a margin, where
# there are no rows. Repair split such nets and the legalizer then moved
# the new buffers back to the band edge, so a buf_2 ended up driving the
# whole crossing (828 fF at the slow corner). Each crossing therefore gets
# one strong driver at its near end and one load at its far end: a buf_8
# beside the driver takes the crossing over from it, a buf_4 at the far
# band's edge takes over the far loads, and the crossing net is marked
# dont_touch, so that no later repair splits it. The far buffer stands in
# front of a single load too, unless that load is a partition's pin: hold
# repair inserts its delay on the net that ends at the failing register,
# and on the routed top of run top, crossings a dont_touch crossing ending
# at a register missed hold by 42 ps there (u_cfg_bridge/err_delay[2] to
# u_east_station/station_err_delay[2]) with no repair possible.
# The buf_8 itself stays free: marked too, it stopped repair_design from
# buffering the net in front of it (RSZ-3006).
# A crossing from the west band into the east station's registers gets a
# delay gate as its far cell in place of the buf_4. The station's clock
# comes 0.48 ns after the bridge's (run top, kept prefix levels), and the
# hold delay that the ECO stage added on the far net was lost when the
# stage routed the top again: u_cfg_bridge/xpic_step[2] to
# u_east_station/station_xpic_step[2] ended at -0.017 ns after a repair to
# +0.100 ns, and at -0.011 ns after one to +0.148 ns (run top, ECO hold
# margin). The gate adds about 0.19 ns at the fast corner and 0.44 ns at
# the slow one, on paths that have a whole clock for setup.
proc ::sic_drive_crossings {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set halo [expr {round(20.0 * $units)}]
  set west_edge [expr {[[[$block findInst u_path_hh] getBBox] xMin] - $halo}]
  set east_edge [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set middle [expr {($west_edge + $east_edge) / 2}]
  set site [expr {round(0.48 * $units)}]
  set core [$block getCoreArea]
  set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
  set branch_master [[ord::get_db] findMaster sg13g2_buf_4]
  set station_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]

  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads {west {} east {}}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set band [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_band $band
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads $band $iterm
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set far_band [expr {$driver_band eq "west" ? "east" : "west"}]
    if {![llength [dict get $loads $far_band]]} continue
    lappend crossings [list $net $driver $driver_band [dict get $loads $driver_band] [dict get $loads $far_band]]
  }

  set index 0
  set branches 0
  set delayed 0
  foreach crossing $crossings {
    lassign $crossing net driver driver_band near far
    set name "sic_crossing_$index"
    incr index

    # Far end: one load
    set far_cells [expr {[llength $far] > 1 || ![[[[lindex $far 0] getInst] getMaster] isBlock]}]
    if {$far_cells} {
      set sum 0
      foreach iterm $far { incr sum [[[$iterm getInst] getBBox] yMin] }
      set y [expr {min(max($sum / [llength $far], [$core yMin]), [$core yMax] - [$branch_master getHeight])}]
      set x [expr {$driver_band eq "west" ? $east_edge + $site : $west_edge - [$branch_master getWidth] - $site}]
      set master $branch_master
      if {$driver_band eq "west"} {
        set station 1
        foreach iterm $far {
          if {![string match u_east_station* [[$iterm getInst] getName]]} { set station 0 }
        }
        if {$station} {
          set master $station_master
          incr delayed
        }
      }
      set branch [odb::dbInst_create $block $master "${name}_far"]
      set branch_net [odb::dbNet_create $block "${name}_far_net"]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch_net
      }
      [$branch findITerm A] connect $net
      [$branch findITerm X] connect $branch_net
      [$branch findITerm VDD] connect $vdd
      [$branch findITerm VSS] connect $vss
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
      incr branches
    }

    # Near end: one strong driver
    set source [$driver getInst]
    set box [$driver getBBox]
    if {[[$source getMaster] isBlock]} {
      set x [expr {$driver_band eq "west" ? $west_edge - [$driver_master getWidth] - $site : $east_edge + $site}]
    } else {
      set x [[$source getBBox] xMin]
    }
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$driver_master getHeight])}]
    set buffer [odb::dbInst_create $block $driver_master $name]
    set local [odb::dbNet_create $block "${name}_in"]
    $driver disconnect
    $driver connect $local
    foreach iterm $near {
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $local
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect $vdd
    [$buffer findITerm VSS] connect $vss
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
  }
  utl::info FLW 980 "nets between the bands: $index, each driven by a buf_8, $branches with a far branch cell, $delayed of them delay gates into the east station"
  return $index
}

# The nets between the bands of a placed or routed top, marked dont_touch,
# for a repair that must not split them.
proc ::sic_mark_crossings {} {
  set block [ord::get_db_block]
  set halo [expr {round(20.0 * [$block getDefUnits])}]
  set west_edge [expr {[[[$block findInst u_path_hh] getBBox] xMin] - $halo}]
  set east_edge [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set middle [expr {($west_edge + $east_edge) / 2}]
  set marked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set bands {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend bands [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    }
    if {[llength [lsort -unique $bands]] == 2} {
      $net setDoNotTouch 1
      incr marked
    }
  }
  utl::info FLW 981 "nets between the bands marked dont_touch: $marked"
  return $marked
}

# Diodes can't join a dont_touch net (ODB-0373), so the marks come off the
# crossings while diodes go in and back on after.
proc ::sic_release_crossings {} {
  set ::sic_held_crossings {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::sic_held_crossings [$net getName]
    }
  }
  return [llength $::sic_held_crossings]
}

proc ::sic_hold_crossings {} {
  set block [ord::get_db_block]
  foreach name $::sic_held_crossings {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}
