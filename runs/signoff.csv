name,figure,value
cri_part,bench_channel_rate,1
cri_part,bench_credit_latency,4
cri_part,bench_cycles,2924
cri_part,bench_lane_fill_rate,3.991
cri_part,bench_sector_rate,3.998
cri_part,bench_two_descriptor_rate,1
cri_part,cell_area_um2,2241.51
cri_part,core_area_um2,6515.51
cri_part,die_area_um2,6881.76
cri_part,excepted_endpoints,0
cri_part,exceptions,2
cri_part,hold_slack_ns,0.002698
cri_part,period_ns,1.25
cri_part,power_mw,24.3671
cri_part,setup_slack_ns,0.097531
cri_part,synth_cells,13114
cri_part,timed_endpoints,9690
cri_part,wire_length_um,168626
cri_top,bench_channel_rate,1
cri_top,bench_credit_latency,4
cri_top,bench_cycles,2924
cri_top,bench_lane_fill_rate,3.991
cri_top,bench_sector_rate,3.998
cri_top,bench_two_descriptor_rate,1
cri_top,cell_area_um2,7424.41
cri_top,core_area_um2,46211.3
cri_top,die_area_um2,47124.2
cri_top,excepted_endpoints,1172
cri_top,exceptions,14
cri_top,hold_slack_ns,0.000801
cri_top,max_delays_ns,1.25
cri_top,period_ns,1.25
cri_top,power_mw,116.484
cri_top,setup_slack_ns,0.019832
cri_top,synth_cells,45158
cri_top,timed_endpoints,32364
cri_top,wire_length_um,500060
