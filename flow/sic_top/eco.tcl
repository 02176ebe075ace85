utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/sic_top/band_cells.tcl
source flow/sic_top/crossings.tcl
source flow/sic_top/balance_gates.tcl

set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Extracted as sign-off extracts them: its rules and via resistances, and
# the slow and fast corners at 1.12 and 0.88 times the nominal capacitance.
# The via resistances go back to the technology's after the extraction.
proc ::sic_eco_parasitics {eco_dir} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $eco_dir/nominal.spef
  foreach {layer ohms} $saved { $layer setResistance $ohms }

  set handle [open $eco_dir/nominal.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open $eco_dir/$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $eco_dir/$corner.spef
  }
}

proc ::sic_eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 990 [format "eco %s: setup %.3f ns (total %.1f), hold %.3f ns" $label $setup $tns $hold]
  return $setup
}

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
set before [::sic_eco_snapshot $block]
global_route -start_incremental

# The gated branches again, on sign-off's parasitics, which put the XPIC
# taps further ahead than the placement's estimate did
::sic_balance_gates 0
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100 -max_iterations $::env(SIC_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
::sic_eco_report "after repair, before placement"

# A second routing in the same session drops the router's own minimum-area
# patches: the first ECO run's antenna round left 0 of the route stage's
# 61,662 patches and 9,062 minimum-area faults in sign-off's routing check.
# So the antennas that the first routing left get a diode beside each of
# their gates now, and the stage routes once.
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

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antennas of the rerouted nets, and of any the first routing left
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$rounds.log] && $rounds < $::env(SIC_ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::sic_eco_parasitics $eco_dir
set end [::sic_eco_report "rerouted, sign-off parasitics"]
utl::info FLW 992 [format "eco gain %.3f ns" [expr {$end - $start}]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
