# SETUP REPAIR
# The stock flow leaves setup alone until after the tree. Placed timing
# must already be near the period, so it is repaired here, before
# legalization, with a bounded number of moves: paths that miss by
# nanoseconds need an RTL change, and repair only grinds on them.
repair_timing_helper -setup -max_iterations $::env(SIC_REPAIR_ITERATIONS)

# Repair can string rebuffer cells in series on a side path and then give up
# on it. Every rebuffer driven by another rebuffer goes. Names carry the
# module path (u_xpic/rebuffer123), and remove_buffers strips every buffer
# when a name matches nothing, so the list is checked first.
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
utl::info FLW 920 "removing [llength $chained] chained rebuffer cells"
if {[llength $chained] && [llength [get_cells $chained]] == [llength $chained]} {
  remove_buffers {*}$chained
}

# SLEW AND LOAD
# Setup repair moves drivers and leaves some weak cells on long wires (one
# nand3b_1 drove 0.42 pF with a 5.7 ns slew at the top), so the design rules
# are repaired once more.
estimate_parasitics -placement
repair_design_helper
