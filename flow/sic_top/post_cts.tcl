# The two bands' trees are balanced across the trunk first; then the SDC is
# read again and timing repaired, as in the partition.
source flow/sic_top/balance_trunk.tcl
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
