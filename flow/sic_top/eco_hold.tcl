utl::set_metrics_stage "eco_hold__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/sic_top/band_cells.tcl
source flow/sic_top/crossings.tcl
source flow/sic_top/eco_common.tcl

set eco_dir $::env(OBJECTS_DIR)/eco_hold
file mkdir $eco_dir
set block [ord::get_db_block]

proc ::sic_eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# HOLD ON SIGN-OFF PARASITICS
# The ECO stage's rerouting moves hold by up to 0.12 ns on the crossings'
# far ends (run top, kept prefix levels), so the last misses are mended on
# the rerouted database, with every unchanged cell and wire kept.
::sic_eco_parasitics $eco_dir
set start [::sic_eco_report "rerouted, sign-off parasitics"]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(SIC_ECO_HOLD_MARGIN)} {
  utl::info FLW 980 "eco hold: no endpoint under the margin, database unchanged"
}

remove_fillers
::sic_mark_crossings
set before [::sic_eco_cells $block]
if {![grt::have_routes]} { global_route }
global_route -start_incremental

# Hold buffers only, at least the margin of setup kept
repair_timing -hold -hold_margin $::env(SIC_ECO_HOLD_MARGIN) -setup_margin 0.1 -verbose
::sic_eco_report "after hold repair, before placement"

# New cells are legalized around locked ones.
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![dict exists $before [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::sic_cells_to_bands
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires go only from nets with a new, resized or moved cell on them.
set after [::sic_eco_cells $block]
set nets {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 983 "eco hold: [expr {[dict size $after] - [dict size $before]}] cells added, wires removed from [dict size $nets] nets"
global_route -end_incremental
::sic_release_crossings

# The router stops with DRT-1010 on routed nets whose wire ends in a jog
# at an off-grid SRAM or partition pin (27, 13 and 11 nets in three tries
# on run top, kept prefix levels, a clock net among them). So the wires of
# every net on an SRAM or partition pin go too, and any net that the router
# still refuses loses its wire before it starts again.
set pin_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr pin_nets
    }
  }
}
utl::info FLW 988 "eco hold: wires removed from $pin_nets nets on SRAM and partition pins"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log_file $::env(LOG_DIR)/5_6_eco_hold.log
for {set attempt 0} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {$attempt == 3} { utl::error FLW 984 "eco hold: detailed routing failed again: $message" }
  set handle [open $log_file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} { dict set names $name 1 }
  }
  close $handle
  if {![dict size $names]} { utl::error FLW 985 "eco hold: detailed routing failed: $message" }
  set removed 0
  foreach name [dict keys $names] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { utl::error FLW 986 "eco hold: net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 987 "eco hold: wires removed from $removed more nets after DRT-1010"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb

::sic_eco_parasitics $eco_dir
set end [::sic_eco_report "rerouted after hold repair, sign-off parasitics"]
utl::info FLW 982 [format "eco hold: setup change %.3f ns" [expr {$end - $start}]]
