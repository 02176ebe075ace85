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
