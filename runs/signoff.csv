name,figure,value
marshal_lane,bench_cycles,24610
marshal_lane,bench_latency_max_cycles,115
marshal_lane,bench_values_per_kcycle,798
marshal_lane,cell_area_um2,8369.04
marshal_lane,core_area_um2,24268.1
marshal_lane,die_area_um2,25719.1
marshal_lane,excepted_endpoints,0
marshal_lane,exceptions,2
marshal_lane,hold_slack_ns,0.005888
marshal_lane,period_ns,0.943
marshal_lane,power_mw,33.3382
marshal_lane,setup_slack_ns,0.00531
marshal_lane,synth_cells,56724
marshal_lane,timed_endpoints,26905
marshal_lane,wire_length_um,361178
marshal_lane_a1,bench_cycles,24610
marshal_lane_a1,bench_latency_max_cycles,115
marshal_lane_a1,bench_values_per_kcycle,798
marshal_lane_a1,cell_area_um2,8369.04
marshal_lane_a1,core_area_um2,24268.1
marshal_lane_a1,die_area_um2,25719.1
marshal_lane_a1,excepted_endpoints,0
marshal_lane_a1,exceptions,2
marshal_lane_a1,hold_slack_ns,0.005888
marshal_lane_a1,period_ns,0.943
marshal_lane_a1,power_mw,33.3382
marshal_lane_a1,setup_slack_ns,0.00531
marshal_lane_a1,synth_cells,56724
marshal_lane_a1,timed_endpoints,26905
marshal_lane_a1,wire_length_um,361187
marshal_packer,bench_cycles,24610
marshal_packer,bench_latency_max_cycles,115
marshal_packer,bench_values_per_kcycle,798
marshal_packer,cell_area_um2,5505.96
marshal_packer,core_area_um2,17098.3
marshal_packer,die_area_um2,18477.3
marshal_packer,excepted_endpoints,0
marshal_packer,exceptions,2
marshal_packer,hold_slack_ns,0.0033
marshal_packer,period_ns,0.943
marshal_packer,power_mw,17.395
marshal_packer,setup_slack_ns,0.003827
marshal_packer,synth_cells,29716
marshal_packer,timed_endpoints,27088
marshal_packer,wire_length_um,345198
marshal_top,bench_cycles,24610
marshal_top,bench_latency_max_cycles,115
marshal_top,bench_values_per_kcycle,798
marshal_top,cell_area_um2,1419.32
marshal_top,core_area_um2,178413
marshal_top,die_area_um2,182154
marshal_top,excepted_endpoints,512
marshal_top,exceptions,8
marshal_top,hold_slack_ns,0.007376
marshal_top,max_delays_ns,0.943
marshal_top,period_ns,0.943
marshal_top,power_mw,155.07
marshal_top,setup_slack_ns,0.032463
marshal_top,synth_cells,5561
marshal_top,timed_endpoints,8686
marshal_top,wire_length_um,231718
marshal_top_a1,bench_cycles,24610
marshal_top_a1,bench_latency_max_cycles,115
marshal_top_a1,bench_values_per_kcycle,798
marshal_top_a1,cell_area_um2,1419.32
marshal_top_a1,core_area_um2,178413
marshal_top_a1,die_area_um2,182154
marshal_top_a1,excepted_endpoints,516
marshal_top_a1,exceptions,8
marshal_top_a1,hold_slack_ns,0.007376
marshal_top_a1,max_delays_ns,0.943
marshal_top_a1,period_ns,0.943
marshal_top_a1,power_mw,155.07
marshal_top_a1,setup_slack_ns,0.032463
marshal_top_a1,synth_cells,5571
marshal_top_a1,timed_endpoints,8688
marshal_top_a1,wire_length_um,232255
