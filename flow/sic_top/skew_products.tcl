# USEFUL SKEW AT THE XPIC'S PRODUCTS
# On the routed top of run top, restart and reset mends every setup miss on
# sign-off's parasitics was an XPIC product (-0.374 ns, u_xpic/high_v_iq[17]
# from the coefficient register coef_v_i[13], whose clock came 0.19 ns after
# the product register's), and the ECO stage's repair stopped at +0.042 ns.
# The paths out of the products into the H and V sums had more than twice
# that to spare. Three buffers on each of the products' 70 leaf nets took
# the estimate into them to -0.027 ns and the rerouted top from -0.263 ns to
# -0.108 ns (run top, product skew). So the products' clocks are delayed as the combiners' y
# clocks are (flow/sic_top/skew_y.tcl): the product registers of a leaf net
# move behind one buffer at their mean location, a buffer at a time, while
# the worst setup into them lies under the target and the worst setup out
# of them keeps twice the target, for at most the given number of buffers.
proc ::sic_skew_products {target {rounds 2}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set registers [get_cells -hierarchical {u_xpic/high_* u_xpic/low_*}]
  set insts [lmap cell $registers {sta::sta_to_db_inst $cell}]
  set leaves {}
  foreach inst $insts { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
  set outputs [get_pins -of_objects $registers -filter "direction==output"]
  set inserted 0
  set count 0
  while {$count < $rounds} {
    set into [::sic_y_slack $registers to]
    set out [::sic_y_slack $outputs from]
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
      set name "u_xpic_product_skew_${inserted}"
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
  utl::info FLW 937 [format "u_xpic products: clocked through %d buffers (%d leaves), setup into them %.3f ns, out of them %.3f ns" \
    $count [dict size $leaves] [::sic_y_slack $registers to] [::sic_y_slack $outputs from]]
  return $inserted
}
