name,figure,value
kvq16_ctrl,bench_channels_per_cycle,16
kvq16_ctrl,bench_cycles_per_page,272
kvq16_ctrl,bench_push_cycles,2
kvq16_ctrl,cell_area_um2,5339.24
kvq16_ctrl,core_area_um2,15530.8
kvq16_ctrl,die_area_um2,16885.7
kvq16_ctrl,excepted_endpoints,1064
kvq16_ctrl,exceptions,10
kvq16_ctrl,hold_slack_ns,0.010142
kvq16_ctrl,max_delays_ns,0.888
kvq16_ctrl,period_ns,0.888
kvq16_ctrl,power_mw,26.6528
kvq16_ctrl,setup_slack_ns,0.030734
kvq16_ctrl,synth_cells,31184
kvq16_ctrl,timed_endpoints,24382
kvq16_ctrl,wire_length_um,395590
kvq16_lane,bench_channels_per_cycle,16
kvq16_lane,bench_cycles_per_page,272
kvq16_lane,bench_push_cycles,2
kvq16_lane,cell_area_um2,8143.48
kvq16_lane,core_area_um2,20636.9
kvq16_lane,die_area_um2,22081.4
kvq16_lane,excepted_endpoints,0
kvq16_lane,exceptions,2
kvq16_lane,hold_slack_ns,0.007967
kvq16_lane,period_ns,0.888
kvq16_lane,power_mw,35.9288
kvq16_lane,setup_slack_ns,0.02836
kvq16_lane,synth_cells,36633
kvq16_lane,timed_endpoints,50826
kvq16_lane,wire_length_um,337346
kvq16_top,bench_channels_per_cycle,16
kvq16_top,bench_cycles_per_page,272
kvq16_top,bench_push_cycles,2
kvq16_top,cell_area_um2,7408.83
kvq16_top,core_area_um2,141845
kvq16_top,die_area_um2,145328
kvq16_top,excepted_endpoints,18
kvq16_top,exceptions,8
kvq16_top,hold_slack_ns,0.01025
kvq16_top,lane_page_cycles,272
kvq16_top,max_delays_ns,0.888
kvq16_top,period_ns,0.888
kvq16_top,power_mw,186.426
kvq16_top,setup_slack_ns,-0.048846
kvq16_top,synth_cells,22801
kvq16_top,timed_endpoints,58518
kvq16_top,wire_length_um,780126
kvq_ctrl,bench_channels_per_cycle,8
kvq_ctrl,bench_cycles_per_page,521
kvq_ctrl,bench_push_cycles,2
kvq_ctrl,cell_area_um2,5323.2
kvq_ctrl,core_area_um2,15530.8
kvq_ctrl,die_area_um2,16885.7
kvq_ctrl,excepted_endpoints,1064
kvq_ctrl,exceptions,10
kvq_ctrl,hold_slack_ns,0.01006
kvq_ctrl,max_delays_ns,0.888
kvq_ctrl,period_ns,0.888
kvq_ctrl,power_mw,26.1816
kvq_ctrl,setup_slack_ns,0.015308
kvq_ctrl,synth_cells,31082
kvq_ctrl,timed_endpoints,24382
kvq_ctrl,wire_length_um,391242
kvq_ctrl_eco,bench_channels_per_cycle,8
kvq_ctrl_eco,bench_cycles_per_page,521
kvq_ctrl_eco,bench_push_cycles,2
kvq_ctrl_eco,cell_area_um2,5339.25
kvq_ctrl_eco,core_area_um2,15530.8
kvq_ctrl_eco,die_area_um2,16885.7
kvq_ctrl_eco,excepted_endpoints,1064
kvq_ctrl_eco,exceptions,10
kvq_ctrl_eco,hold_slack_ns,0.010062
kvq_ctrl_eco,max_delays_ns,0.888
kvq_ctrl_eco,period_ns,0.888
kvq_ctrl_eco,power_mw,26.1864
kvq_ctrl_eco,setup_slack_ns,0.01825
kvq_ctrl_eco,synth_cells,31123
kvq_ctrl_eco,timed_endpoints,24382
kvq_ctrl_eco,wire_length_um,393138
kvq_ctrl_metal,bench_channels_per_cycle,8
kvq_ctrl_metal,bench_cycles_per_page,521
kvq_ctrl_metal,bench_push_cycles,2
kvq_ctrl_metal,cell_area_um2,5339.25
kvq_ctrl_metal,core_area_um2,15530.8
kvq_ctrl_metal,die_area_um2,16885.7
kvq_ctrl_metal,excepted_endpoints,1068
kvq_ctrl_metal,exceptions,10
kvq_ctrl_metal,hold_slack_ns,0.010062
kvq_ctrl_metal,max_delays_ns,0.888
kvq_ctrl_metal,period_ns,0.888
kvq_ctrl_metal,power_mw,26.1897
kvq_ctrl_metal,setup_slack_ns,0.01825
kvq_ctrl_metal,synth_cells,30949
kvq_ctrl_metal,timed_endpoints,24386
kvq_ctrl_metal,wire_length_um,393315
kvq_lane,bench_channels_per_cycle,8
kvq_lane,bench_cycles_per_page,521
kvq_lane,bench_push_cycles,2
kvq_lane,cell_area_um2,6824.14
kvq_lane,core_area_um2,18083.9
kvq_lane,die_area_um2,19483.5
kvq_lane,excepted_endpoints,0
kvq_lane,exceptions,2
kvq_lane,hold_slack_ns,0.006914
kvq_lane,period_ns,0.888
kvq_lane,power_mw,33.943
kvq_lane,setup_slack_ns,0.040439
kvq_lane,synth_cells,27843
kvq_lane,timed_endpoints,46866
kvq_lane,wire_length_um,310455
kvq_lane_eco,bench_channels_per_cycle,8
kvq_lane_eco,bench_cycles_per_page,521
kvq_lane_eco,bench_push_cycles,2
kvq_lane_eco,cell_area_um2,6832.74
kvq_lane_eco,core_area_um2,18083.9
kvq_lane_eco,die_area_um2,19483.5
kvq_lane_eco,excepted_endpoints,0
kvq_lane_eco,exceptions,2
kvq_lane_eco,hold_slack_ns,0.007368
kvq_lane_eco,period_ns,0.888
kvq_lane_eco,power_mw,34.0301
kvq_lane_eco,setup_slack_ns,0.029387
kvq_lane_eco,synth_cells,27760
kvq_lane_eco,timed_endpoints,46866
kvq_lane_eco,wire_length_um,315663
kvq_top,bench_channels_per_cycle,8
kvq_top,bench_cycles_per_page,521
kvq_top,bench_push_cycles,2
kvq_top,cell_area_um2,5268.4
kvq_top,core_area_um2,140024
kvq_top,die_area_um2,143477
kvq_top,excepted_endpoints,18
kvq_top,exceptions,8
kvq_top,hold_slack_ns,0.008276
kvq_top,lane_page_cycles,260.5
kvq_top,max_delays_ns,0.888
kvq_top,period_ns,0.888
kvq_top,power_mw,174.429
kvq_top,setup_slack_ns,0.021357
kvq_top,synth_cells,16601
kvq_top,timed_endpoints,41914
kvq_top,wire_length_um,626132
kvq_top_eco,bench_channels_per_cycle,8
kvq_top_eco,bench_cycles_per_page,521
kvq_top_eco,bench_push_cycles,2
kvq_top_eco,cell_area_um2,5268.4
kvq_top_eco,core_area_um2,140024
kvq_top_eco,die_area_um2,143477
kvq_top_eco,excepted_endpoints,18
kvq_top_eco,exceptions,8
kvq_top_eco,hold_slack_ns,0.008276
kvq_top_eco,lane_page_cycles,260.5
kvq_top_eco,max_delays_ns,0.888
kvq_top_eco,period_ns,0.888
kvq_top_eco,power_mw,174.783
kvq_top_eco,setup_slack_ns,0.021357
kvq_top_eco,synth_cells,16601
kvq_top_eco,timed_endpoints,41914
kvq_top_eco,wire_length_um,626132
kvq_top_metal,bench_channels_per_cycle,8
kvq_top_metal,bench_cycles_per_page,521
kvq_top_metal,bench_push_cycles,2
kvq_top_metal,cell_area_um2,5268.4
kvq_top_metal,core_area_um2,140024
kvq_top_metal,die_area_um2,143477
kvq_top_metal,excepted_endpoints,18
kvq_top_metal,exceptions,8
kvq_top_metal,hold_slack_ns,0.008276
kvq_top_metal,lane_page_cycles,260.5
kvq_top_metal,max_delays_ns,0.888
kvq_top_metal,period_ns,0.888
kvq_top_metal,power_mw,174.786
kvq_top_metal,setup_slack_ns,0.021357
kvq_top_metal,synth_cells,16601
kvq_top_metal,timed_endpoints,41914
kvq_top_metal,wire_length_um,626132
