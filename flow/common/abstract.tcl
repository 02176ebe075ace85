# Hand-off views of the routed partition: its timing view at one corner and,
# with the slow corner, its abstract LEF. One corner per session: with
# several loaded, every view takes the slow corner's clock-to-output, which
# hides hold at the top.
set corner $::env(SIC_CORNER)
set out $::env(SIC_OUT)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# SESSION
# The tree is built, so the SDC sets its port budgets from the registers'
# mean arrival, which needs the parasitics before the SDC is read. The
# views are written without a driving cell, which write_timing_model would
# count into every arc.
read_liberty $stdcells/sg13g2_stdcell_$suffix.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)
set ::clock_tree_built 1
set ::sic_abstract_views 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# write_timing_model counts the source latency into the arcs; the
# partition's own tree latency stays in them, and in its clock-tree-path
# arcs, from which the top's tree builder takes the insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sic_path_$corner -cell_name sic_path $out/sic_path_$corner.lib

# PHYSICAL VIEW
# The partition uses Metal1 to Metal5 over its whole outline, so each of
# them is obstructed in full; the supply pins stay on TopMetal1.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sic_path.lef
}
