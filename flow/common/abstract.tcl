# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(SIC_CORNER)
set out $::env(SIC_OUT)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# SESSION
read_liberty $stdcells/sg13g2_stdcell_$suffix.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(SIC_ODB)
set ::sic_abstract_views 1
read_sdc $::env(SIC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# write_timing_model counts the source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sic_path_$corner -cell_name sic_path $out/sic_path_$corner.lib

# PHYSICAL VIEW
# Before routing only Metal1 is occupied, so every signal layer is
# obstructed over the whole outline, as the routed partition will be.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set area [$block getDieArea]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$area xMin] [$area yMin] [$area xMax] [$area yMax]
  }
  write_abstract_lef $out/sic_path.lef
}
