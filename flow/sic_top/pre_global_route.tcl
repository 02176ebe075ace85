# Diodes at the SRAMs' inputs and at the partitions' edge, then the bands'
# routing reserves, which need the macros placed: the floorplan stage reads
# FASTROUTE_TCL before. The partition diodes' legalization places both.
source flow/sic_top/crossings.tcl
::sic_release_crossings
source flow/common/sram_diodes.tcl
::sic_sram_diodes
source flow/common/partition_diodes.tcl
::sic_hold_crossings
::sic_sram_diode_report
source flow/sic_top/band_reserves.tcl

# Global routing keeps going where a little overflow is left, so that the
# top reaches detailed routing, which may clear it; what is left shows in
# the congestion report and as router violations.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
# The incremental routes after each repair take neither: without them an
# incremental route gets 50 congestion iterations and stops the stage on
# any overflow that is left. With 2 overflows left at the north margin's
# west end, the first incremental route ran 38 minutes and then stopped
# with GRT-0232. Each incremental route here gets 5 iterations and keeps
# going, as the first route does. The antenna repair's own reroute after
# its diodes takes neither, and setting them ahead of it
# (grt::set_allow_congestion) did not reach it: with any overflow left, it
# stops the stage with GRT-0232 after 12 to 22 minutes. So the first route
# must end without overflow (runs/top_route_third.rst).
if {[info commands ::sic_global_route] eq ""} {
  rename ::global_route ::sic_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::sic_global_route {*}$args
  }
}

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

# Antennas are repaired on the global routes with 30% to spare, for the
# detours of detailed routing: the first routed top had 42 nets over the
# rule after detailed routing where global routing had left none.
if {[info commands ::sic_repair_antennas] eq ""} {
  rename ::repair_antennas ::sic_repair_antennas
  proc ::repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 30
    }
    ::sic_release_crossings
    set result [::sic_repair_antennas {*}$args]
    ::sic_hold_crossings
    return $result
  }
}
