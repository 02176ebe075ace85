# USEFUL SKEW AT THE COMBINERS' Y
# Every setup miss of the routed top of run top, prefix adders at sign-off
# was a bit of a combiner's y (-0.466 ns), whose logic the east band spreads
# over 200 to 500 um, while the paths out of y kept 2.29 ns (u_combiner_h)
# and 3.76 ns (u_combiner_v). A parallel-prefix difference in place of the
# carry chain was worse at global route (-1.121 ns against -0.50). So the
# clock of each y register is delayed instead: the y registers of a leaf
# net move behind a chain of buffers at their mean location, one buffer at
# a time, while the worst setup into that combiner's y lies under the
# target and the worst setup out of it keeps twice the target, for at most
# the given number of buffers.
proc ::sic_y_slack {registers direction} {
  set worst 1e9
  if {$direction eq "to"} {
    set ends [find_timing_paths -path_delay max -to $registers -group_path_count 100 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay max -from $registers -group_path_count 100 -endpoint_path_count 1]
  }
  foreach end $ends { set worst [expr {min($worst, [$end slack] * 1e9)}] }
  return $worst
}

proc ::sic_skew_y {target {rounds 8}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set inserted 0
  foreach combiner {u_combiner_h u_combiner_v} {
    set registers [get_cells -hierarchical "$combiner/y*"]
    set insts [lmap cell $registers {sta::sta_to_db_inst $cell}]
    set leaves {}
    foreach inst $insts { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    set count 0
    while {$count < $rounds} {
      set into [::sic_y_slack $registers to]
      set out [::sic_y_slack [get_pins -of_objects $registers -filter "direction==output"] from]
      if {$into >= $target || $out < 2.0 * $target} break
      dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
          lassign [$inst getLocation] px py
          incr x $px
          incr y $py
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set input [[[lindex $members 0] findITerm CLK] getNet]
        set name "[string map {/ _} $combiner]_y_skew_${inserted}"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        foreach inst $members {
          set pin [$inst findITerm CLK]
          $pin disconnect
          $pin connect $net
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        foreach pin {VDD VSS} { [$buffer findITerm $pin] connect [$block findNet $pin] }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
      }
      incr count
    }
    utl::info FLW 938 [format "%s: y clocked through %d buffers, setup into y %.3f ns, out of y %.3f ns" \
      $combiner $count [::sic_y_slack $registers to] \
      [::sic_y_slack [get_pins -of_objects $registers -filter "direction==output"] from]]
  }
  utl::info FLW 939 "y skew buffers: $inserted"
}
