utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]

# SIGN-OFF PARASITICS
# Extracted as sign-off extracts them: its via resistances, and the slow and
# fast corners at 1.12 and 0.88 times the nominal capacitance. The via
# resistances go back to the technology's after the extraction. The SDC is
# read after them, since its port budgets follow the built tree.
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
}

proc ::sic_eco_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco_* $name]} { utl::error FLW 984 "eco: routed net $name is missing" }
  return [odb::dbNet_create $block $name]
}

proc ::sic_eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc ::sic_eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  return [lsort $pins]
}

::sic_eco_parasitics $eco_dir
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]
::sic_eco_report "signed-off database"

# CONES
# The routed netlist and the patched synthesis are compared register by
# register, and the changed cones are written as a list of cells and pins.
write_verilog -remove_cells [find_physical_only_masters] $eco_dir/routed.v
puts [exec python3 flow/sic_path_eco/cones.py --routed $eco_dir/routed.v \
  --patched $::env(RESULTS_DIR)/1_synth.v --liberty {*}$::env(LIB_FILES) --out $eco_dir/patch.tcl]
source $eco_dir/patch.tcl

set before [::sic_eco_snapshot $block]
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [::sic_eco_pins $net] }

# Global routing keeps the flow's layers and adjustments. Without them the
# first full routing below came to 1.45e6 um of wire against the route
# stage's 1.06e6, with 27,867 violations after its first pass.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master
  odb::dbInst_create $block [$db findMaster $master] $name
}
# Every new register is placed as the scan twin of its synthesized cell,
# because the requirements ask for full scan. It joins a chain once placed.
foreach register $eco_registers {
  lassign $register name master group q_net
  set scan_master [$db findMaster [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]]
  if {![string match sg13g2_dfrbpq_* $master] || $scan_master eq "NULL"} {
    utl::error FLW 979 "eco: no scan flop for $name ($master)"
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm Q] connect [::sic_eco_net $block $q_net]
}
foreach connection $eco_connections {
  lassign $connection name pin net
  [[$block findInst $name] findITerm $pin] connect [::sic_eco_net $block $net]
}

# Changed sinks move to their new cones. An output port keeps its port
# buffer, whose input moves.
proc ::sic_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set candidates {}
foreach sink $eco_rewired {
  lassign $sink name pin net
  if {$name eq "port"} {
    set iterm [[::sic_eco_driver [[$block findBTerm $pin] getNet]] findITerm A]
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} {
    set driver [::sic_eco_driver [$iterm getNet]]
    if {$driver ne "NULL"} { lappend candidates [$driver getName] }
    $iterm disconnect
  }
  $iterm connect [::sic_eco_net $block $net]
}
foreach pair $eco_renamed {
  lassign $pair old new
  [$block findInst $old] rename $new
}

# DEAD CELLS
# A cell whose outputs reach no pin goes, with the diodes on its nets, and
# the drivers of its inputs are looked at next. Its nets stay until the
# incremental global routing has ended, because the router crashed in
# updateDirtyRoutes on nets destroyed while it watched them.
set removed {}
while {[llength $candidates] > 0} {
  set inst [$block findInst [lindex $candidates end]]
  set candidates [lrange $candidates 0 end-1]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set outputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend outputs $net
    if {[llength [$net getBTerms]] > 0} { set live 1 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} { set live 1 }
    }
  }
  if {[llength $outputs] == 0 || $live} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [::sic_eco_driver [$iterm getNet]]
    if {$driver ne "NULL"} { lappend candidates [$driver getName] }
  }
  dict set removed [$inst getName] [$master getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach load [$net getITerms] { odb::dbInst_destroy [$load getInst] }
  }
}
utl::info FLW 980 "eco: [dict size $removed] dead cells removed"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, in
# rounds, so that a cone grows out from its routed ends. Clock and reset
# of a new register come from the nearest routed register of the same
# clock and reset whose leaf has room for one more sink, and its scan
# enable from the nearest routed scan flop with room.
set new_cells [concat [lmap cell $eco_cells { lindex $cell 0 }] [lmap register $eco_registers { lindex $register 0 }]]
set placed {}
for {set round 0} {$round < 20 && [dict size $placed] < [llength $new_cells]} {incr round} {
  foreach name $new_cells {
    if {[dict exists $placed $name]} continue
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$other_name eq $name} continue
        if {![$neighbour isPlaced]} continue
        lappend xs [lindex [$neighbour getLocation] 0]
        lappend ys [lindex [$neighbour getLocation] 1]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  utl::error FLW 981 "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells reach no placed cell"
}

proc ::sic_eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [dict exists $before [$inst getName]]} { lappend scan_flops [$inst getName] }
}
foreach register $eco_registers {
  lassign $register name master group q_net
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach pin {CLK RESET_B SCE} {
    set best ""
    set best_distance 0
    set others [expr {$pin eq "SCE" ? $scan_flops : [dict get $eco_register_groups $group]}]
    foreach other $others {
      set other_inst [$block findInst $other]
      if {$other_inst eq "NULL"} continue
      set net [[$other_inst findITerm $pin] getNet]
      if {[::sic_eco_loads $net] >= 8} continue
      lassign [$other_inst getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { utl::error FLW 982 "eco: no $pin leaf with room for $name" }
    [$inst findITerm $pin] connect $best
  }
}
global_connect

# Unchanged cells are locked while the new ones are legalized.
proc ::sic_eco_locked {block before script} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  uplevel #0 $script
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The seeds stack each cone on a few spots. The global placer spreads the
# new cells to the placement density with every routed cell locked: legalized
# from the seeds alone, they left global routing with overflow after 30
# extra iterations.
::sic_eco_locked $block $before {
  global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
  detailed_placement
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through the hold buffers to
# every flop in turn. A new register goes on the nearest chain that still
# has room, with room for one flop over an even share, and in front of the
# member where it adds the least wire. No chain gets a new last flop, so
# the flops ahead of the scan outputs stay those that were signed off.
proc ::sic_eco_scan_sinks {net} {
  set pending [list $net]
  set seen {}
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

proc ::sic_eco_point {inst} {
  return [$inst getLocation]
}

proc ::sic_eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chains {}
set chain_starts {}
set scan_total 0
set cell_count [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set members {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set sinks [::sic_eco_scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1 || [llength $members] > $cell_count} {
      utl::error FLW 978 "eco: chain $bit forks or loops at [[lindex $sinks 0] getName]"
    }
    lappend members [lindex $sinks 0]
    set net [[[lindex $sinks 0] findITerm Q] getNet]
  }
  set box [$bterm getBBox]
  dict set chains $bit $members
  dict set chain_starts $bit [list [$box xMin] [$box yMin]]
  incr scan_total [llength $members]
}
set lengths_before [lmap bit [lsort -integer [dict keys $chains]] { llength [dict get $chains $bit] }]
incr scan_total [llength $eco_registers]
set share [expr {($scan_total + [dict size $chains] - 1) / [dict size $chains] + 1}]

# Nearest chain with room
set pairs {}
foreach register $eco_registers {
  set name [lindex $register 0]
  set point [::sic_eco_point [$block findInst $name]]
  dict for {bit members} $chains {
    set best -1
    foreach member $members {
      set distance [::sic_eco_distance $point [::sic_eco_point $member]]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
    lappend pairs [list $best $name $bit]
  }
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name bit
  if {[dict exists $assigned $name]} continue
  if {[llength [dict get $chains $bit]] + [dict size [dict filter $assigned value $bit]] >= $share} continue
  dict set assigned $name $bit
}

# Cheapest place in the chain
set scan_wire 0
dict for {name bit} $assigned {
  set inst [$block findInst $name]
  set point [::sic_eco_point $inst]
  set members [dict get $chains $bit]
  set previous [dict get $chain_starts $bit]
  set best_index -1
  set best_cost 0
  set index 0
  foreach member $members {
    set here [::sic_eco_point $member]
    set cost [expr {[::sic_eco_distance $previous $point] + [::sic_eco_distance $point $here] \
      - [::sic_eco_distance $previous $here]}]
    if {$best_index < 0 || $cost < $best_cost} {
      set best_index $index
      set best_cost $cost
    }
    set previous $here
    incr index
  }
  set next [[lindex $members $best_index] findITerm SCD]
  set net [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $net
  $next connect [[$inst findITerm Q] getNet]
  dict set chains $bit [linsert $members $best_index $inst]
  incr scan_wire $best_cost
}
if {[dict size $assigned] < [llength $eco_registers]} {
  utl::error FLW 977 "eco: [expr {[llength $eco_registers] - [dict size $assigned]}] new registers left off the chains"
}
set lengths_after [lmap bit [lsort -integer [dict keys $chains]] { llength [dict get $chains $bit] }]
utl::info FLW 976 [format "eco: %d new registers on the scan chains, lengths %s before and %s after, %.0f um of added chain wire" \
  [dict size $assigned] [join $lengths_before ,] [join $lengths_after ,] \
  [expr {double($scan_wire) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]

# The incremental global routing ends before repair: with it running,
# remove_buffers stopped with GRT-0703 (no segment connects to the pin).
global_route -end_incremental
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# REPAIR
# Repair reads placement estimates on every net. Read with the extracted
# parasitics, the new nets had none (EST-0027, wire load models), so repair
# buffered their fanout with buf_1 and the routed leak path from
# u_coef.source_leak[3] to u_coef.current_i[22] missed setup by 4.85 ns.
estimate_parasitics -placement
::sic_eco_report "cones placed, placement estimates"
# Setup repair strung up to 14 rebuffer cells (buf_1) in a row on the leak
# path, 2.6 ns of the 1.07 ns that it missed by once routed. The chains are
# removed and setup is repaired again without buffering.
#
# The estimates read the pre-read, the leak add and the read-back 0.6 to
# 0.8 ns better than the extraction after routing, so their endpoints are
# repaired against 1.02 ns of setup uncertainty (the SDC's 0.22 and 0.8 for
# the estimates). Every report below is read without it.
proc ::sic_eco_repair {block {unchain 1}} {
  set margin_cells [get_cells {u_coef.g_leak* u_coef.current_* u_coef.g_group*.u_gate.u_cell u_cfg.cfg_rdata*}]
  set margin_pins [get_pins -of_objects $margin_cells -filter "name == CLK"]
  set_clock_uncertainty -setup 1.02 $margin_pins
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -repair_tns 100 -max_iterations $::env(SIC_REPAIR_ITERATIONS) -verbose
  set chains {}
  foreach inst [$block getInsts] {
    if {$unchain && [string match rebuffer* [$inst getName]]} { lappend chains [$inst getName] }
  }
  if {[llength $chains] > 0} {
    utl::info FLW 988 "eco: [llength $chains] rebuffer cells removed"
    remove_buffers {*}$chains
    repair_timing -setup -skip_buffering -repair_tns 100 -max_iterations $::env(SIC_REPAIR_ITERATIONS) -verbose
  }
  unset_clock_uncertainty -setup $margin_pins
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
::sic_eco_repair $block
::sic_eco_locked $block $before detailed_placement
global_connect
check_placement
::sic_eco_report "repaired"

# ROUTING
# The router can't take its own wires back. With the wires of the changed
# nets removed, and of every net with a port, it stopped with DRT-1010
# (non-orthogonal wire) on the pin jogs of the SRAM's input nets (net93,
# net94, net125, net60, net66), which it had drawn itself, and it read the
# rest with 48,417 violations half way through its first pass. With every
# signal wire removed and the stored global routes kept as guides, its first
# pass took 25 minutes and left 27,867 violations and 1.45e6 um of wire,
# where the route stage's first pass took 1.5 minutes and left 5,081. So
# every signal wire goes and the partition is routed again, globally and in
# detail, on its unchanged placement.

set after [::sic_eco_snapshot $block]
set changed 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [::sic_eco_pins $net]} { incr changed }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set added 0
set resized 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} { incr added } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} { incr resized }
}
utl::info FLW 983 "eco: $added cells added, [dict size $removed] removed, $resized resized; $changed nets with changed pins, wires removed from $unwired nets"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repaired again on the global routes, as the flow's own route stage does,
# and routed globally once more. This round keeps its rebuffer cells:
# remove_buffers crashed here (signal 11 in GlobalRouter::removeNet) once
# the router held the partition's routes.
estimate_parasitics -global_routing
::sic_eco_report "global routes"
::sic_eco_repair $block 0
::sic_eco_locked $block $before detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
global_connect
check_placement
::sic_eco_report "repaired on the global routes"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(OBJECTS_DIR)/eco/routed.odb

# SIGN-OFF REPAIR
# The scan muxes of the new registers add about 0.18 ns to each leak path
# at the slow corner, and the estimates above can leave that short. While
# the routed partition misses setup on sign-off's parasitics, the cells on
# the failing paths are sized on them, legalized with every other cell
# locked, and their nets are routed again. Sizing only: new buffers and
# pin swaps would change nets that this round does not reroute.
#
# Detailed routing's wire edits leave nets marked for a new estimate, on
# which repair_timing stops with EST-0104 (inconsistent parasitics state).
# A placement estimate of every net clears the marks, the global routes'
# estimate follows, and the extraction read next overrides both.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  ::sic_eco_parasitics $eco_dir
  ::sic_eco_report "routed, sign-off parasitics"
  if {[sta::worst_slack_cmd max] >= 0} break
  set routed [::sic_eco_snapshot $block]
  global_route -start_incremental
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -repair_tns 100 -max_iterations $::env(SIC_REPAIR_ITERATIONS) -verbose
  ::sic_eco_locked $block $routed detailed_placement
  global_route -end_incremental
  set sized [::sic_eco_snapshot $block]
  set nets {}
  set resized_cells 0
  foreach name [dict keys $sized] {
    if {[dict get $sized $name] eq [dict get $routed $name]} continue
    incr resized_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 975 "eco: $resized_cells cells sized or moved on sign-off parasitics, wires removed from [dict size $nets] nets"
  if {$resized_cells == 0} break
  detailed_route {*}$route_args
  orfs_write_db $::env(OBJECTS_DIR)/eco/routed.odb
}

# ANTENNAS
# repair_antennas crashed in setDiodeLoc (signal 11) in this session, after
# the dead cells had gone, both on the global routes and after detailed
# routing. So each gate on a net over the rule gets a diode beside it, and
# those nets are routed again.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_routed.log
set antenna_pins {}
set handle [open $::env(REPORTS_DIR)/eco_antennas_routed.log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set antenna_net $name
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
    lappend antenna_pins $antenna_net $name
  }
}
close $handle

proc ::sic_eco_find {block kind name} {
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\ ""} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} { return $found }
  }
  utl::error FLW 985 "eco: antenna [string tolower $kind] $name not found"
}

set diode_master [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_nets {}
set diodes 0
# A macro's pin gets its diode at the pin: one beside the gate at the other
# end left the SRAM's A_ADDR[7] at a ratio of 209.89 on Metal3, where the
# rule allows 200.
foreach {net_name pin_name} $antenna_pins {
  set split [string last / $pin_name]
  set net [::sic_eco_find $block Net $net_name]
  set inst [::sic_eco_find $block Inst [string range $pin_name 0 [expr {$split - 1}]]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getBBox]
  }
  set diode [odb::dbInst_create $block $diode_master "eco_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setPlacementStatus PLACED
  dict set diode_nets [$net getName] $net
  incr diodes
}
utl::info FLW 986 "eco: $diodes diodes beside the gates and macro pins of [dict size $diode_nets] nets over the antenna rule"
if {$diodes > 0} {
  global_connect
  set placed_now [::sic_eco_snapshot $block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_diode_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set after_diodes [::sic_eco_snapshot $block]
  foreach name [dict keys $after_diodes] {
    if {[string match eco_diode_* $name] || [dict get $placed_now $name] eq [dict get $after_diodes $name]} continue
    utl::error FLW 987 "eco: $name moved while the diodes were placed"
  }
  dict for {name net} $diode_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's
# minimum-area patches: written after it, the first ECO database had 9,542
# minimum-area faults in sign-off's routing check (26,014 M2.d in its DRC).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
::sic_eco_parasitics $eco_dir
::sic_eco_report "rerouted, sign-off parasitics"
utl::info FLW 989 "eco: database written"
