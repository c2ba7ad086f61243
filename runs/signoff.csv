name,figure,value
afton_cre,bench_accept_cycles,64
afton_cre,bench_reduce_cycles,101
afton_cre,cell_area_um2,3403.73
afton_cre,core_area_um2,87119.6
afton_cre,die_area_um2,87797.3
afton_cre,excepted_endpoints,28
afton_cre,exceptions,6
afton_cre,hold_slack_ns,0.011039
afton_cre,max_delays_ns,3.3888
afton_cre,period_ns,0.8888
afton_cre,power_mw,259.017
afton_cre,setup_slack_ns,0.035363
afton_cre,synth_cells,13243
afton_cre,timed_endpoints,28276
afton_cre,wire_length_um,163530
afton_cre_eco,bench_accept_cycles,64
afton_cre_eco,bench_reduce_cycles,101
afton_cre_eco,cell_area_um2,3407.73
afton_cre_eco,core_area_um2,87119.6
afton_cre_eco,die_area_um2,87797.3
afton_cre_eco,excepted_endpoints,28
afton_cre_eco,exceptions,6
afton_cre_eco,hold_slack_ns,0.009777
afton_cre_eco,max_delays_ns,3.3888
afton_cre_eco,period_ns,0.8888
afton_cre_eco,power_mw,259.409
afton_cre_eco,setup_slack_ns,0.044449
afton_cre_eco,synth_cells,13183
afton_cre_eco,timed_endpoints,28240
afton_cre_eco,wire_length_um,163753
cre_lane,bench_accept_cycles,64
cre_lane,bench_reduce_cycles,101
cre_lane,cell_area_um2,2008.93
cre_lane,core_area_um2,12871.5
cre_lane,die_area_um2,13134.6
cre_lane,excepted_endpoints,0
cre_lane,exceptions,2
cre_lane,hold_slack_ns,0.005016
cre_lane,period_ns,0.8888
cre_lane,power_mw,60.2075
cre_lane,setup_slack_ns,0.021749
cre_lane,synth_cells,9796
cre_lane,timed_endpoints,12556
cre_lane,wire_length_um,148561
cre_slot_ctrl,bench_accept_cycles,64
cre_slot_ctrl,bench_reduce_cycles,101
cre_slot_ctrl,cell_area_um2,2991.58
cre_slot_ctrl,core_area_um2,7748.05
cre_slot_ctrl,die_area_um2,7940.38
cre_slot_ctrl,excepted_endpoints,340
cre_slot_ctrl,exceptions,6
cre_slot_ctrl,hold_slack_ns,0.007826
cre_slot_ctrl,max_delays_ns,0.8888
cre_slot_ctrl,period_ns,0.8888
cre_slot_ctrl,power_mw,14.3177
cre_slot_ctrl,setup_slack_ns,0.038828
cre_slot_ctrl,synth_cells,14278
cre_slot_ctrl,timed_endpoints,19146
cre_slot_ctrl,wire_length_um,137695
cre_slot_ctrl_eco,bench_accept_cycles,64
cre_slot_ctrl_eco,bench_reduce_cycles,101
cre_slot_ctrl_eco,cell_area_um2,2976.17
cre_slot_ctrl_eco,core_area_um2,7748.05
cre_slot_ctrl_eco,die_area_um2,7940.38
cre_slot_ctrl_eco,excepted_endpoints,340
cre_slot_ctrl_eco,exceptions,6
cre_slot_ctrl_eco,hold_slack_ns,0.00506
cre_slot_ctrl_eco,max_delays_ns,0.8888
cre_slot_ctrl_eco,period_ns,0.8888
cre_slot_ctrl_eco,power_mw,14.4217
cre_slot_ctrl_eco,setup_slack_ns,0.036685
cre_slot_ctrl_eco,synth_cells,14021
cre_slot_ctrl_eco,timed_endpoints,18850
cre_slot_ctrl_eco,wire_length_um,144107
