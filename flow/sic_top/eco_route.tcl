utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/sic_top/eco_common.tcl

set eco_dir $::env(OBJECTS_DIR)/eco
if {![grt::have_routes]} { utl::error FLW 996 "eco: the database has no global routes" }

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(OBJECTS_DIR)/eco/5_5_eco_routed_once.odb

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

# The database is written before the extraction: written after it, the
# partition's ECO database had none of the router's minimum-area patches
# (runs/path_eco.rst), and so had this stage's on run top, crossings 2
# and top, prefix adders (runs/top_closure_second.rst, section 7).
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb

::sic_eco_parasitics $eco_dir
set handle [open $eco_dir/start_slack.txt]
set start [string trim [read $handle]]
close $handle
set end [::sic_eco_report "rerouted, sign-off parasitics"]
utl::info FLW 992 [format "eco gain %.3f ns" [expr {$end - $start}]]
