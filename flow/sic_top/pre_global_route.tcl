# Diodes at the partitions' edge, then the bands' routing reserves, which
# need the macros placed: the floorplan stage reads FASTROUTE_TCL before.
source flow/common/partition_diodes.tcl
source flow/sic_top/band_reserves.tcl

# Global routing keeps going where a little overflow is left, so that the
# top reaches detailed routing, which may clear it; what is left shows in
# the congestion report and as router violations.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# The repair at global route buffers long wires where they run, which over
# the partition cluster is where no row is: legalization then failed on 5
# such buffers. Every legalization of this stage first moves cells off the
# cluster to the nearer band. The stage's setup repair is bounded, as after
# the tree.
source flow/sic_top/band_cells.tcl
if {[info commands ::sic_detailed_placement] eq ""} {
  rename ::detailed_placement ::sic_detailed_placement
  proc ::detailed_placement {args} {
    ::sic_cells_to_bands
    ::sic_detailed_placement {*}$args
  }
  rename ::repair_timing_helper ::sic_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::sic_repair_timing_helper {*}$args -max_iterations [expr {2 * $::env(SIC_REPAIR_ITERATIONS)}]
  }
}
