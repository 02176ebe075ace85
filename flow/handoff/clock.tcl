set level $::env(SIC_LEVEL)
set corner $::env(SIC_CORNER)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# SESSION
# The sign-off SDC of func, driving cell and derates included, on the
# hand-off's SPEF of this corner.
read_liberty $stdcells/sg13g2_stdcell_$suffix.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
if {[info exists ::env(SIC_PARTITION_VIEWS)]} {
  read_liberty $::env(SIC_PARTITION_VIEWS)/sic_path_$corner.lib
}
read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ARRIVALS AT THE REGISTERS
# Late arrival for setup, early arrival for hold, at the rising edge.
set handle [open $::env(SIC_REPORT) a]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} { utl::error FLW 970 "handoff: no register clock pin on $name" }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $handle [format "%-5s %-4s sinks %5d  early min %.3f  late mean %.3f  late max %.3f ns" $corner $name \
    [llength $late] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

# PARTITION CLOCK PINS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sic_path"} continue
  set pin [get_pins [$inst getName]/clk]
  puts $handle [format "%-5s %-4s %-15s  early %.3f  late %.3f ns" $corner clk [$inst getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $handle
