# The two bands' trees are balanced across the trunk first; then the SDC is
# read again and timing repaired, as in the partition.
source flow/sic_top/balance_trunk.tcl

# CLOCK BUFFER FANOUT
# The tree builder buffers a clock's H-tree only where a branch is longer
# than CTS_BUF_DISTANCE. The pclk registers stand close together, so the
# levels between its root and its fourth level got no buffer, and on run
# top, crossings clkbuf_0_pclk drove 16 buffers against the library's
# fanout limit of 8. A tree buffer over the limit is split here: its loads
# are sorted by x and dealt in groups of at most 8, and each group after the
# first gets a copy of the buffer at the group's centre, fed from the same
# net, so every load keeps the same number of stages from the root.
proc ::sic_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm isClocked]} {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
    }
    if {[llength $loads] <= $limit} continue
    set sorted [lsort -integer -index 1 [lmap iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      list $iterm $x $y
    }]]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    set input [[$inst findITerm A] getNet]
    for {set g 1} {$g < $groups} {incr g} {
      set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$g"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$g"]
      $copy_net setSigType CLOCK
      set sx 0; set sy 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sx $x; incr sy $y
      }
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach pin {VDD VSS} { [$copy findITerm $pin] connect [$block findNet $pin] }
      $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    utl::info FLW 952 "[$inst getName]: [llength $loads] loads dealt to $groups buffers"
    incr split
  }
  return $split
}
::sic_split_clock_fanout 8
source flow/sic_top/balance_gates.tcl
::sic_balance_gates 1
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
estimate_parasitics -placement
# Bounded, as after placement: on the first top the repair ground through
# over 2,000 iterations with the worst slack unchanged at -2.28 ns, on
# crossings that the placement parasitics overstate.
repair_timing_helper -max_iterations [expr {2 * $::env(SIC_REPAIR_ITERATIONS)}]

# Placement parasitics take every net at the platform's signal estimate,
# nearer Metal2 than the Metal3 and Metal5 that the channel crossings get,
# and setup repair strung up to 50 rebuffer cells in series on one crossing
# after the tree. Every rebuffer driven by another goes, as after placement,
# and the design rules are repaired; setup is repaired again at global
# route, with the layers' own parasitics.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
utl::info FLW 951 "removing [llength $chained] chained rebuffer cells after the tree"
if {[llength $chained] && [llength [get_cells $chained]] == [llength $chained]} {
  remove_buffers {*}$chained
}
source flow/sic_top/band_cells.tcl
::sic_cells_to_bands
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -hold
::sic_cells_to_bands
detailed_placement
