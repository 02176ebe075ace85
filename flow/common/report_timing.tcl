# SESSION
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SIC_PARTITION_LIB)]} {
  read_liberty $::env(SIC_PARTITION_LIB)
}
read_db $::env(SIC_ODB)
read_sdc $::env(SIC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SUMMARY
puts "mode $::env(SIC_MODE) corner slow"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3
