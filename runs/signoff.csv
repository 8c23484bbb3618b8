name,figure,value
rxa-base,bench_egress_samples_per_cycle,0.555556
rxa-base,cell_area_um2,2508.56
rxa-base,core_area_um2,115185
rxa-base,die_area_um2,116064
rxa-base,excepted_endpoints,1922
rxa-base,exceptions,10
rxa-base,hold_slack_ns,0.007144
rxa-base,lane_msps,614.4
rxa-base,max_delays_ns,8.72993
rxa-base,period_ns,0.904225
rxa-base,power_mw,169.014
rxa-base,setup_slack_ns,0.018193
rxa-base,synth_cells,10921
rxa-base,timed_endpoints,11167
rxa-base,wire_length_um,347444
rxa-final,bench_egress_samples_per_cycle,0.555556
rxa-final,cell_area_um2,2606.23
rxa-final,core_area_um2,115185
rxa-final,die_area_um2,116064
rxa-final,excepted_endpoints,1922
rxa-final,exceptions,10
rxa-final,hold_slack_ns,0.005595
rxa-final,lane_msps,614.4
rxa-final,max_delays_ns,8.72993
rxa-final,period_ns,0.904225
rxa-final,power_mw,178.828
rxa-final,setup_slack_ns,0.027482
rxa-final,synth_cells,11186
rxa-final,timed_endpoints,12079
rxa-final,wire_length_um,357034
rxa_lane-base,bench_cycles,18351
rxa_lane-base,bench_egress_samples_per_cycle,0.556173
rxa_lane-base,cell_area_um2,8819.65
rxa_lane-base,core_area_um2,18396.3
rxa_lane-base,die_area_um2,18720
rxa_lane-base,excepted_endpoints,0
rxa_lane-base,exceptions,2
rxa_lane-base,hold_slack_ns,0.008043
rxa_lane-base,lane_msps,615.083
rxa_lane-base,period_ns,0.904225
rxa_lane-base,power_mw,34.5015
rxa_lane-base,setup_slack_ns,0.012636
rxa_lane-base,synth_cells,55073
rxa_lane-base,timed_endpoints,37504
rxa_lane-base,wire_length_um,295224
rxa_lane-final,bench_cycles,18351
rxa_lane-final,bench_egress_samples_per_cycle,0.556173
rxa_lane-final,cell_area_um2,9246.84
rxa_lane-final,core_area_um2,18396.3
rxa_lane-final,die_area_um2,18720
rxa_lane-final,excepted_endpoints,0
rxa_lane-final,exceptions,2
rxa_lane-final,hold_slack_ns,0.006051
rxa_lane-final,lane_msps,615.083
rxa_lane-final,period_ns,0.904225
rxa_lane-final,power_mw,36.4358
rxa_lane-final,setup_slack_ns,0.011342
rxa_lane-final,synth_cells,57897
rxa_lane-final,timed_endpoints,39576
rxa_lane-final,wire_length_um,322067
rxa_tracker-base,cell_area_um2,5382.97
rxa_tracker-base,core_area_um2,10989.7
rxa_tracker-base,die_area_um2,11284
rxa_tracker-base,excepted_endpoints,0
rxa_tracker-base,exceptions,2
rxa_tracker-base,hold_slack_ns,0.004067
rxa_tracker-base,period_ns,0.904225
rxa_tracker-base,power_mw,27.6757
rxa_tracker-base,setup_slack_ns,0.009355
rxa_tracker-base,synth_cells,32222
rxa_tracker-base,timed_endpoints,30060
rxa_tracker-base,wire_length_um,134139
