name,figure,value
sic_path,bench_clocks_per_sample,8
sic_path,bench_rx_latency_clocks,12
sic_path,cell_area_um2,421280
sic_path,core_area_um2,761420
sic_path,die_area_um2,776375
sic_path,excepted_endpoints,0
sic_path,exceptions,4
sic_path,hold_slack_ns,0.046855
sic_path,period_ns,7.44
sic_path,power_mw,32.1557
sic_path,setup_slack_ns,0.109776
sic_path,synth_cells,32120
sic_path,timed_endpoints,12970
sic_path,wire_length_um,1.05235e+06
sic_path_eco,bench_clocks_per_sample,8
sic_path_eco,bench_rx_latency_clocks,12
sic_path_eco,cell_area_um2,440778
sic_path_eco,core_area_um2,761420
sic_path_eco,die_area_um2,776375
sic_path_eco,excepted_endpoints,0
sic_path_eco,exceptions,4
sic_path_eco,hold_slack_ns,0.073229
sic_path_eco,period_ns,7.44
sic_path_eco,power_mw,33.4755
sic_path_eco,setup_slack_ns,0.020312
sic_path_eco,synth_cells,34364
sic_path_eco,timed_endpoints,13564
sic_path_eco,wire_length_um,1.17972e+06
sic_top,bench_clocks_per_sample,8
sic_top,bench_rx_latency_clocks,12
sic_top,cell_area_um2,680184
sic_top,core_area_um2,4.96109e+06
sic_top,die_area_um2,5.00172e+06
sic_top,excepted_endpoints,6870
sic_top,exceptions,10
sic_top,hold_slack_ns,0.077643
sic_top,max_delays_ns,7.44
sic_top,period_ns,7.44
sic_top,power_mw,184.421
sic_top,setup_slack_ns,0.16178
sic_top,synth_cells,42156
sic_top,timed_endpoints,21990
sic_top,wire_length_um,2.78283e+06
sic_top_eco,bench_clocks_per_sample,8
sic_top_eco,bench_rx_latency_clocks,12
sic_top_eco,cell_area_um2,680184
sic_top_eco,core_area_um2,4.96109e+06
sic_top_eco,die_area_um2,5.00172e+06
sic_top_eco,excepted_endpoints,6870
sic_top_eco,exceptions,10
sic_top_eco,hold_slack_ns,0.077643
sic_top_eco,max_delays_ns,7.44
sic_top_eco,period_ns,7.44
sic_top_eco,power_mw,189.104
sic_top_eco,setup_slack_ns,0.160461
sic_top_eco,synth_cells,42156
sic_top_eco,timed_endpoints,21990
sic_top_eco,wire_length_um,2.78283e+06
