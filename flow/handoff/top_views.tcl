set corner $::env(SIC_CORNER)
set out $::env(SIC_OUT)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# SESSION
# As for the partition: one corner, parasitics before the SDC, no driving
# cell, and the partitions timed by their own views at this corner.
read_liberty $stdcells/sg13g2_stdcell_$suffix.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $::env(SIC_PARTITION_VIEWS)/sic_path_$corner.lib
read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)
set ::clock_tree_built 1
set ::sic_abstract_views 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sic_top_$corner -cell_name sic_top $out/sic_top_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sic_top.lef
}
