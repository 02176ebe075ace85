set corner $::env(SIC_CORNER)
set out $::env(SIC_OUT)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# SESSION
# Before the tree the SDC sets its port delays on the clock itself, and
# the clocks stay ideal. As in the routed views, no driving cell.
read_liberty $stdcells/sg13g2_stdcell_$suffix.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(SIC_ODB)
set ::sic_abstract_views 1
read_sdc $::env(SIC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name sic_path_$corner -cell_name sic_path $out/sic_path_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sic_path.lef
}
