name,figure,value
thp_lane,cell_area_um2,507861
thp_lane,core_area_um2,1.73916e+06
thp_lane,die_area_um2,1.78086e+06
thp_lane,excepted_endpoints,62
thp_lane,exceptions,6
thp_lane,hold_slack_ns,0.114391
thp_lane,max_delays_ns,49.435
thp_lane,period_ns,9.435
thp_lane,power_mw,48.7588
thp_lane,setup_slack_ns,0.463408
thp_lane,synth_cells,30550
thp_lane,timed_endpoints,10331
thp_lane,wire_length_um,1.95638e+06
thp_top,bench_lane_interval_cycles,11
thp_top,bench_latency_cycles,36
thp_top,bench_output_digest,1.68007e+08
thp_top,bench_sustained_from_ns,710710
thp_top,bench_sustained_to_ns,940541
thp_top,bench_update_cycles_per_tone,90.797
thp_top,cell_area_um2,876742
thp_top,core_area_um2,8.99546e+06
thp_top,die_area_um2,9.5426e+06
thp_top,excepted_endpoints,722
thp_top,exceptions,14
thp_top,hold_slack_ns,0.03677
thp_top,latency_spread_cycles,0
thp_top,max_delays_ns,49.435
thp_top,period_ns,9.435
thp_top,power_mw,247.142
thp_top,setup_slack_ns,0.388773
thp_top,synth_cells,40840
thp_top,timed_endpoints,25664
thp_top,tones_per_symbol,802.909
thp_top,wire_length_um,4.78402e+06
