name,figure,value
thp_lane,cell_area_um2,506642
thp_lane,core_area_um2,1.73916e+06
thp_lane,die_area_um2,1.78086e+06
thp_lane,excepted_endpoints,62
thp_lane,exceptions,6
thp_lane,hold_slack_ns,0.115014
thp_lane,max_delays_ns,49.435
thp_lane,period_ns,9.435
thp_lane,power_mw,48.8084
thp_lane,setup_slack_ns,0.173776
thp_lane,synth_cells,30550
thp_lane,timed_endpoints,10283
thp_lane,wire_length_um,2.01976e+06
thp_top,bench_lane_interval_cycles,11
thp_top,bench_latency_cycles,36
thp_top,bench_output_digest,1.68007e+08
thp_top,bench_sustained_from_ns,710710
thp_top,bench_sustained_to_ns,940541
thp_top,bench_update_cycles_per_tone,90.797
thp_top,cell_area_um2,865654
thp_top,core_area_um2,8.99546e+06
thp_top,die_area_um2,9.5426e+06
thp_top,excepted_endpoints,720
thp_top,exceptions,14
thp_top,hold_slack_ns,0.102951
thp_top,latency_spread_cycles,0
thp_top,max_delays_ns,49.435
thp_top,period_ns,9.435
thp_top,power_mw,246.716
thp_top,setup_slack_ns,0.065381
thp_top,synth_cells,40840
thp_top,timed_endpoints,25568
thp_top,tones_per_symbol,802.909
thp_top,wire_length_um,4.814e+06
