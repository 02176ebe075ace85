utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/sic_top/band_cells.tcl
source flow/sic_top/crossings.tcl
source flow/sic_top/balance_gates.tcl
source flow/sic_top/skew_y.tcl
source flow/sic_top/skew_products.tcl
source flow/sic_top/eco_common.tcl

set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir
set block [ord::get_db_block]

proc ::sic_eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

::sic_eco_parasitics $eco_dir
set start [::sic_eco_report "routed, sign-off parasitics"]
set handle [open $eco_dir/start_slack.txt w]
puts $handle $start
close $handle

# Nets that the first routing left over the antenna rule, with the gates
# on them
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_routed.log
set antenna_pins {}
set handle [open $::env(REPORTS_DIR)/eco_antennas_routed.log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set antenna_net $name
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
    lappend antenna_pins $antenna_net [string range $name 0 [expr {[string last / $name] - 1}]]
  }
}
close $handle

# REPAIR
# Fillers come out for the new cells and go back at the end. The nets
# between the bands stay whole: repair may size their drivers but not
# buffer them, since a buffer over the partition cluster has no row.
remove_fillers
::sic_mark_crossings
# The tree stage's gate buffers and their nets take a suffix, so that the
# names that the gate balance gives below are free.
foreach inst [$block getInsts] {
  if {![regexp {_u_cell_delay_[0-9]+$} [$inst getName]]} continue
  [[$inst findITerm X] getNet] rename "[$inst getName]_tree_clk"
  $inst rename "[$inst getName]_tree"
}
set before [::sic_eco_snapshot $block]
global_route -start_incremental

# The gated branches again, on sign-off's parasitics, which put the XPIC
# taps further ahead than the placement's estimate did
# Routing the whole top again moved setup from the estimate after repair by
# -0.015 ns (run top, y skew) and by -0.076 ns (run top, reset wrapper),
# where the hold repair had put a 0.88 ns delay gate on a register output
# that feeds both a long path and a short one into the late-clocked y.
# So both repairs keep a setup margin of 0.1 ns. A chain of up to 12 skew
# buffers (run top, reset wrapper 2) took the estimate to +0.099 ns, but its
# hold repair strung up to six delay gates on one path of u_combiner_h and
# routing then read -1.148 ns; the chain stays at 8.
::sic_balance_gates 0
::sic_skew_y 0.3 8
::sic_skew_products 0.1 3
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_iterations $::env(SIC_REPAIR_ITERATIONS) -verbose
repair_timing -hold -setup_margin 0.1 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
::sic_eco_report "after repair, before placement"

# The antennas that the first routing left get a diode beside each of
# their gates before the stage routes.
::sic_release_crossings
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach {net_name inst_name} $antenna_pins {
  # The report escapes brackets as the database does.
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} { utl::error FLW 994 "eco: antenna pin $inst_name on $net_name not found" }
  if {[[$inst getMaster] isBlock]} continue
  set diode [odb::dbInst_create $block $diode_master "eco_diode_$diodes"]
  [$diode findITerm A] connect $net
  set box [$inst getBBox]
  $diode setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
::sic_hold_crossings
utl::info FLW 995 "eco: $diodes diodes beside the gates of nets over the antenna rule"

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![dict exists $before [$inst getName]]} continue
  set old [dict get $before [$inst getName]]
  if {[lindex $old 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::sic_cells_to_bands
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The router can't take its own wires back. On the routed top it stopped
# with DRT-1010 (non-orthogonal wire) on 23 nets, each with a path point
# that has an extension; with the wires of those 1,461 nets removed as
# well, it read the rest with 407,825 violations (181,000 Metal3 shorts,
# 101,000 Metal2 minimum areas) and still had 400,267 after its second
# pass. So every signal wire goes, the global routes stay as guides, and
# the whole top is routed again.
set after [::sic_eco_snapshot $block]
set changed 0
foreach name [dict keys $after] {
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} { incr changed }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} { incr changed }
}
global_route -end_incremental
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 991 "eco: $changed cells new, removed, resized or moved; wires removed from $removed nets"

# Antennas on the global routes, with a margin for the detours of detailed
# routing. With a margin of 30, 14 nets still broke the rule after this
# routing on run top, crossings 2, at ratios of 234 to 302 against 200, so
# detailed routing took them to at least 1.67 times their global routes'
# ratio. A margin of 60 flags every net above 80.
::sic_release_crossings
repair_antennas -iterations 3 -ratio_margin 60
check_placement

# Routing runs in a session of its own, on the database with the guides
# that this one writes (flow/sic_top/eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
