# BANDS BY PIPELINE STAGE
# Global placement put the combiners' adders over the partition cluster,
# between their west and east registers, and moving each cell to the nearer
# band left one carry chain crossing the cluster several times (placed
# slack -2.37 ns from u_path_vv/est_data[18] to u_combiner_v/station_q[10]).
# After global placement each standard cell goes to the band that its stage
# belongs to:
# - a cell of a module that the floorplan puts in one band goes there
#   (floorplan.json, contents);
# - a register that the pipeline puts in the other band goes there: a
#   combiner's partial_* (stage 1) west, its station_* and y east
#   (Specification, Latency budgets), and the frame's phase_east ring, the east
#   band's copy of the sample phase, east; the core reset synchronizer's
#   two stages and west copy west, beside the rst_n pin and the west
#   partitions, and its east copy east. The database escapes a bracket
#   that is not a bus index (u_core_rst_sync/data_out\[0\]), so the patterns allow
#   for it, and each pattern must match a register;
# - logic of such a module whose every endpoint lies in the other band goes
#   there too (the phase_east ring's own gates);
# - every other cell (the combiners' logic, the synchronizers, the top's
#   port buffers and ties) goes to the band that holds most of the endpoints
#   it drives: registers and macro pins by their band, ports by their edge.
# Logic then sits beside the register that it feeds, and a net crosses
# between the bands once, from a register, a macro pin or a port buffer.
# A cell that lies outside the east band moves into it, to the nearest
# 25 um bin from its entry point at the band's edge, at its own height, that
# still has room under a fill of 0.85 of the bin's area. Moved to the edge
# itself and legalized there, the 1,440 cells moved east stood as one block
# beside the channel's east mouth (50 um bins at 0.96 to 1.03 of their area
# after placement), where detailed routing stalled. Held to the placement
# density (0.62) they spread further from the paths that cross the cluster,
# which they lie on: placement repair left -0.772 ns against -0.259 ns at
# the edge. A fill of 0.85 left -0.259 ns, and the densest 50 um bin held
# 1.04 of its row area in cells, against 1.21 at the edge
# (runs/top_route_third.rst). A cell that lies outside the west band moves
# to the band's edge at its own height, for the legalizer to settle: with
# the 370 cells moved west dealt to bins too, global routing overflowed in
# three routing cells of the west band beside its upper SRAM, and with them
# at the edge in one or none.
# Fences in global placement were tried first and dropped: the placer
# counts every fixed instance of the core into each fence, which left the
# west fence a negative target density and the east fence 0.96. A second
# global placement of the moved cells alone, the others held, failed the
# same way.
#
# Only global placement's cells are moved so: a repair buffer that drives a
# crossing from its driver's side must stay there, so later stages move
# only cells over the cluster, to the nearer band (band_cells.tcl).

proc ::sic_band_of_x {x} {
  expr {$x < $::sic_band_middle ? "west" : "east"}
}

# A repair buffer that the timing-driven global placement kept (place*)
# goes where its loads are, whatever module its name gives.
proc ::sic_band_is_buffer {inst} {
  expr {[regexp {(^|/)place[0-9]+$} [$inst getName]] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]}
}

proc ::sic_band_is_register {master} {
  regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]
}

# Band counts of the endpoints that an instance drives, following
# unassigned logic forward.
proc ::sic_band_endpoints {inst} {
  set name [$inst getName]
  if {[info exists ::sic_band_memo($name)]} { return $::sic_band_memo($name) }
  set ::sic_band_memo($name) {west 0 east 0}
  set counts [dict create west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict incr counts [::sic_band_of_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set other [$sink getInst]
      if {$other eq $inst} continue
      set band [::sic_band_fixed $other]
      if {$band ne ""} {
        dict incr counts $band
      } else {
        dict for {key value} [::sic_band_endpoints $other] { dict incr counts $key $value }
      }
    }
  }
  set ::sic_band_memo($name) $counts
  return $counts
}

# The band that the floorplan or the pipeline gives an instance, or "" where
# its endpoints decide.
proc ::sic_band_fixed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    return [::sic_band_of_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[::sic_band_is_buffer $inst]} { return "" }
  set name [$inst getName]
  if {[::sic_band_is_register $master]} {
    foreach {pattern band} $::sic_band_registers {
      if {[regexp $pattern $name]} {
        set ::sic_band_hits($pattern) 1
        return $band
      }
    }
    if {[regexp {^u_combiner_[hv]/} $name]} {
      utl::error FLW 961 "bands: combiner register $name belongs to no stage"
    }
  }
  return [::sic_band_of_module $name]
}

proc ::sic_band_of_module {name} {
  set owner [lindex [split $name /] 0]
  if {[dict exists $::sic_band_modules $owner]} {
    set band [dict get $::sic_band_modules $owner]
    if {$band in {west east}} { return $band }
  }
  return ""
}

# Registers whose band is not their module's, by name.
set ::sic_band_registers {
  {^u_combiner_[hv]/partial_} west
  {^u_combiner_[hv]/(station_|y)} east
  {^u_frame/phase_east} east
  {^u_core_rst_sync/data_out\\?\[1\\?\]} east
  {^u_core_rst_sync/(first_stage|second_stage|data_out\\?\[0\\?\])} west
}

proc ::sic_cells_to_stage_bands {} {
  package require json
  set block [ord::get_db_block]
  set halo [expr {round(20.0 * [$block getDefUnits])}]
  set west_edge [expr {[[[$block findInst u_path_hh] getBBox] xMin] - $halo}]
  set east_edge [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set ::sic_band_middle [expr {($west_edge + $east_edge) / 2}]
  set core [$block getCoreArea]

  set plan [file join $::env(SIC_BUILD) floorplan floorplan.json]
  set handle [open $plan]
  set contents [dict get [::json::json2dict [read $handle]] contents]
  close $handle
  set ::sic_band_modules [dict create]
  foreach entry $contents {
    dict set ::sic_band_modules [dict get $entry instance] [dict get $entry band]
  }
  if {![dict size $::sic_band_modules]} { utl::error FLW 962 "bands: $plan lists no modules" }
  array unset ::sic_band_memo
  array unset ::sic_band_hits

  set assigned [dict create west 0 east 0]
  set by_endpoints [dict create west 0 east 0]
  set moved [dict create west 0 east 0]
  set free 0
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set band [::sic_band_fixed $inst]
    if {$band ne "" && ![::sic_band_is_register $master]} {
      set ends [::sic_band_endpoints $inst]
      set other [expr {$band eq "west" ? "east" : "west"}]
      if {[dict get $ends $band] == 0 && [dict get $ends $other] > 0} {
        set band $other
        dict incr by_endpoints $band
      }
    }
    if {$band eq ""} {
      set ends [::sic_band_endpoints $inst]
      set west [dict get $ends west]
      set east [dict get $ends east]
      if {$west == 0 && $east == 0} {
        incr free
        continue
      }
      set band [expr {$west >= $east ? "west" : "east"}]
      dict incr by_endpoints $band
    }
    dict incr assigned $band
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($band eq "west" && $x <= $west_edge) || ($band eq "east" && $x >= $east_edge)} continue
    lappend moves [list $inst $band [$box yMin]]
  }
  # A register that synthesis merged with an equal one, or renamed, leaves
  # its pattern without a match, and its band to the endpoints: the core
  # reset's west copy was merged into the east one so, and the west band's
  # reset crossed the channel.
  foreach {pattern band} $::sic_band_registers {
    if {![info exists ::sic_band_hits($pattern)]} {
      utl::error FLW 963 "bands: no register matches $pattern ($band)"
    }
  }
  # Moves come after every decision, since the endpoint counts read the
  # ports' and macros' places only, never a cell's. Each cell moved east
  # takes the nearest 25 um bin of the band, from its entry point at the
  # band's edge, that still has room under a fill of 0.85 of its area, so
  # that the moved cells stay beside the edge that their paths cross
  # without standing as one block there; a cell moved west goes to the
  # band's edge.
  set units [$block getDefUnits]
  set bin [expr {round(25.0 * $units)}]
  set density 0.85
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round(10.0 * $units)}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  array set room {}
  foreach band {west east} {
    if {$band eq "west"} {
      set x0 [$core xMin]; set x1 $west_edge
    } else {
      set x0 $east_edge; set x1 [$core xMax]
    }
    for {set bx [expr {$x0 / $bin}]} {$bx * $bin < $x1} {incr bx} {
      for {set by [expr {[$core yMin] / $bin}]} {$by * $bin < [$core yMax]} {incr by} {
        set lx [expr {max($bx * $bin, $x0)}]; set hx [expr {min(($bx + 1) * $bin, $x1)}]
        set ly [expr {max($by * $bin, [$core yMin])}]; set hy [expr {min(($by + 1) * $bin, [$core yMax])}]
        if {$hx <= $lx || $hy <= $ly} continue
        set free 1
        foreach b $blocked {
          lassign $b mx0 my0 mx1 my1
          if {$lx < $mx1 && $hx > $mx0 && $ly < $my1 && $hy > $my0} { set free 0; break }
        }
        if {$free} { set room($band,$bx,$by) [expr {$density * double($hx - $lx) * ($hy - $ly)}] }
      }
    }
  }
  set moving {}
  foreach move $moves { dict set moving [lindex $move 0] 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] < $east_edge ? "west" : "east"}],[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    if {[info exists room($key)]} {
      set room($key) [expr {$room($key) - double([$master getWidth]) * [$master getHeight]}]
    }
  }
  # A combiner's cells moved east enter the band at their module's mean
  # height. At their own heights they lay along 500 um of the edge, and the
  # combiner's y, 2.7 ns at synthesis, took 7.1 ns at global route on run
  # top, crossings 2.
  set sums {}
  foreach move $moves {
    lassign $move inst band y
    if {$band eq "east" && [regexp {^(u_combiner_[hv])/} [$inst getName] -> module]} {
      dict lappend sums $module $y
    }
  }
  set moves [lmap move $moves {
    lassign $move inst band y
    if {$band eq "east" && [regexp {^(u_combiner_[hv])/} [$inst getName] -> module]} {
      set heights [dict get $sums $module]
      set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
    }
    list $inst $band $y
  }]
  foreach move [lsort -integer -index 2 $moves] {
    lassign $move inst band y
    set master [$inst getMaster]
    if {$band eq "west"} {
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation [expr {$west_edge - [$master getWidth]}] $y
      dict incr moved $band
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set ex [expr {$band eq "west" ? ($west_edge - 1) / $bin : $east_edge / $bin}]
    set ey [expr {min(max($y, [$core yMin]), [$core yMax] - 1) / $bin}]
    set found ""
    for {set ring 0} {$ring < 200 && $found eq ""} {incr ring} {
      set best ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set key "$band,[expr {$ex + $dx}],[expr {$ey + $dy}]"
          if {[info exists room($key)] && $room($key) >= $area} { set best $key; break }
        }
        if {$best ne ""} break
      }
      set found $best
    }
    if {$found eq ""} { utl::error FLW 972 "bands: no room in the $band band for [$inst getName]" }
    set room($found) [expr {$room($found) - $area}]
    lassign [split $found ,] - bx by
    set x [expr {min(max($bx * $bin + $bin / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($by * $bin + $bin / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    dict incr moved $band
  }
  utl::info FLW 960 "bands by stage: west [dict get $assigned west] cells ([dict get $by_endpoints west] by\
 endpoints, [dict get $moved west] moved in), east [dict get $assigned east] cells ([dict get $by_endpoints east]\
 by endpoints, [dict get $moved east] moved in), $free without endpoints left in place"
  return [expr {[dict get $moved west] + [dict get $moved east]}]
}

# NETS THAT FAN OUT INTO BOTH BANDS
# Repair builds one buffer tree for a net, and where the net's loads lie in
# both bands its branches crossed the cluster several times: the core reset
# reached the frame's pin registers through five wires of 1.0 to 1.4 ns
# each (recovery -1.99 ns after the tree). A net with 8 loads or more in
# the band away from its driver gets one buffer at that band's inner edge,
# at the loads' mean height, which takes over those loads; the net then
# crosses once, and repair builds a tree in each band.
proc ::sic_split_band_nets {} {
  set block [ord::get_db_block]
  set halo [expr {round(20.0 * [$block getDefUnits])}]
  set west_edge [expr {[[[$block findInst u_path_hh] getBBox] xMin] - $halo}]
  set east_edge [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set middle [expr {($west_edge + $east_edge) / 2}]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  if {$master eq "NULL"} { utl::error FLW 966 "band nets: no sg13g2_buf_8" }
  set width [$master getWidth]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set sinks {west {} east {}}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set band [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
      if {[$iterm isOutputSignal]} {
        set driver $band
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        dict lappend sinks $band $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver port }
    }
    if {$driver ni {west east}} continue
    set far [expr {$driver eq "west" ? "east" : "west"}]
    set loads [dict get $sinks $far]
    if {[llength $loads] < 8} continue
    set sum 0
    foreach iterm $loads { incr sum [[[$iterm getInst] getBBox] yMin] }
    set y [expr {$sum / [llength $loads]}]
    set site [expr {round(0.48 * [$block getDefUnits])}]
    set x [expr {$far eq "west" ? $west_edge - $width - $site : $east_edge + $site}]
    set name "sic_band_split_$split"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
    incr moved [llength $loads]
  }
  utl::info FLW 967 "band nets: $split nets split at the far band's edge, $moved loads moved to the branches"
  return $split
}

# The timing-driven global placement keeps the buffers of its own design
# repair (about 9,100, named place*). Taking them all out and letting the
# placement's repair build the trees again left the XPIC at -2.29 ns after
# that repair, against -0.94 ns with them kept, so they stay, except the
# trees whose loads lie in both bands (the core reset's among them): those
# were built over the cells' places before the moves and zigzag across the
# cluster. Their buffers come out, and the net is split below.
proc ::sic_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[::sic_band_is_buffer $inst]} {
      lappend loads {*}[::sic_tree_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::sic_tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[::sic_band_is_buffer $inst]} {
      lappend buffers $inst {*}[::sic_tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}

proc ::sic_remove_crossing_trees {} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [::sic_band_is_buffer $driver]} continue
    set buffers [::sic_tree_buffers $net]
    if {![llength $buffers]} continue
    set counts [dict create west 0 east 0]
    foreach iterm [::sic_tree_loads $net] {
      set box [[$iterm getInst] getBBox]
      dict incr counts [::sic_band_of_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {[dict get $counts west] < 8 || [dict get $counts east] < 8} continue
    lappend roots $net
  }
  # The trees' own nets go with their buffers, so every root is found first.
  set removed 0
  foreach net $roots {
    foreach inst [::sic_tree_buffers $net] {
      set output [[$inst findITerm X] getNet]
      set input [[$inst findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::info FLW 968 "buffer trees with loads in both bands: [llength $roots], $removed buffers removed"
  return $removed
}
