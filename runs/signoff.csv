name,figure,value
marshal_lane,bench_cycles,24610
marshal_lane,bench_latency_max_cycles,115
marshal_lane,bench_values_per_kcycle,798
marshal_lane,cell_area_um2,8147.26
marshal_lane,core_area_um2,24268.1
marshal_lane,die_area_um2,25719.1
marshal_lane,excepted_endpoints,0
marshal_lane,exceptions,2
marshal_lane,hold_slack_ns,-0.003492
marshal_lane,period_ns,0.943
marshal_lane,power_mw,32.4992
marshal_lane,setup_slack_ns,-0.046398
marshal_lane,synth_cells,54582
marshal_lane,timed_endpoints,25998
marshal_lane,wire_length_um,335893
marshal_packer,bench_cycles,24610
marshal_packer,bench_latency_max_cycles,115
marshal_packer,bench_values_per_kcycle,798
marshal_packer,cell_area_um2,5690.75
marshal_packer,core_area_um2,17098.3
marshal_packer,die_area_um2,18477.3
marshal_packer,excepted_endpoints,0
marshal_packer,exceptions,2
marshal_packer,hold_slack_ns,0.004431
marshal_packer,period_ns,0.943
marshal_packer,power_mw,17.428
marshal_packer,setup_slack_ns,-0.067804
marshal_packer,synth_cells,29716
marshal_packer,timed_endpoints,27088
marshal_packer,wire_length_um,345481
