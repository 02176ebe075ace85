# BALANCE OF THE GATED BRANCHES
# The tree builder balances the clock gates' inputs with the other sinks of
# their gate tree and builds each gated tree on its own, so the registers
# behind a gate are clocked earlier than their module's free registers:
# the XPIC taps by 0.2 ns on the mean and 0.43 ns at the worst tap
# register at global route of run top, crossings 2, on paths from free
# registers that take most of the period (453 of its setup misses). Each
# gate whose registers' mean arrival lies ahead of its module's free
# registers gets buffers in front of its clock pin, one at a time, while
# the gap exceeds half the last buffer's delay.
proc ::sic_gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

proc ::sic_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

# With estimate set, the placement's parasitics are estimated afresh after
# each buffer; without, the parasitics already read stand.
proc ::sic_balance_gates {estimate} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set_propagated_clock [all_clocks]
  if {$estimate} { estimate_parasitics -placement }

  # Free registers of each module
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
      foreach pin [::sic_gated_registers $inst] { dict set gated [get_full_name $pin] 1 }
    }
  }
  set free {}
  foreach pin [all_registers -clock_pins -clock [sta::find_clock clk]] {
    set name [get_full_name $pin]
    if {[dict exists $gated $name]} continue
    dict lappend free [lindex [split $name /] 0] $pin
  }

  set inserted 0
  foreach gate $gates {
    set registers [::sic_gated_registers $gate]
    if {![llength $registers]} continue
    set box [$gate getBBox]
    set module [lindex [split [$gate getName] /] 0]
    if {![dict exists $free $module]} continue
    set target [::sic_mean_arrival [dict get $free $module]]
    set step 0.0
    for {set count 0} {$count < 8} {incr count} {
      set mean [::sic_mean_arrival $registers]
      if {$mean eq "" || $target - $mean <= $step / 2.0 || $target - $mean < 0.02} break
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      # A backslash in a name breaks the SPEF that sign-off reads.
      set name "[string map {\\ {} / _ . _ [ _ ] _} [$gate getName]]_delay_$count"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "[$buffer getName]_clk"]
      $net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      foreach pin {VDD VSS} { [$buffer findITerm $pin] connect [$block findNet $pin] }
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      if {$estimate} { estimate_parasitics -placement }
      set step [expr {$mean - [::sic_mean_arrival $registers] + 0.0}]
      set step [expr {abs($step)}]
      incr inserted
    }
    set mean [::sic_mean_arrival $registers]
    utl::info FLW 935 [format "%s: %d registers at %.3f ns against %.3f ns for %s after %d buffers" \
      [$gate getName] [llength $registers] $mean $target $module $count]
  }
  utl::info FLW 936 "clock gate delay buffers: $inserted"
}
