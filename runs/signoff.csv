name,figure,value
mrc,bench_lanes,16
mrc,bench_record_latency_cycles,4
mrc,bench_row_cycles,128
mrc,cell_area_um2,10030.5
mrc,core_area_um2,35733.8
mrc,die_area_um2,37432.1
mrc,excepted_endpoints,2132
mrc,exceptions,15
mrc,hold_slack_ns,0.008342
mrc,max_delays_ns,1
mrc,period_ns,1
mrc,power_mw,60.6956
mrc,row_time_ratio,1
mrc,setup_slack_ns,0.13454
mrc,synth_cells,53747
mrc,timed_endpoints,62669
mrc,wire_length_um,523945
mrc_1200,bench_lanes,16
mrc_1200,bench_record_latency_cycles,4
mrc_1200,bench_row_cycles,128
mrc_1200,cell_area_um2,10197.4
mrc_1200,core_area_um2,35733.8
mrc_1200,die_area_um2,37432.1
mrc_1200,excepted_endpoints,2185
mrc_1200,exceptions,15
mrc_1200,hold_slack_ns,0.008846
mrc_1200,max_delays_ns,0.833
mrc_1200,period_ns,0.833
mrc_1200,power_mw,70.5444
mrc_1200,row_time_ratio,1
mrc_1200,setup_slack_ns,0.03851
mrc_1200,synth_cells,53760
mrc_1200,timed_endpoints,63391
mrc_1200,wire_length_um,518019
mrc_l32,bench_lanes,32
mrc_l32,bench_record_latency_cycles,4
mrc_l32,bench_row_cycles,64
mrc_l32,cell_area_um2,12286.3
mrc_l32,core_area_um2,38967.1
mrc_l32,die_area_um2,40740
mrc_l32,excepted_endpoints,2185
mrc_l32,exceptions,15
mrc_l32,hold_slack_ns,0.009228
mrc_l32,logic_power_mw,12.7799
mrc_l32,max_delays_ns,1
mrc_l32,period_ns,1
mrc_l32,power_mw,64.3345
mrc_l32,row_time_ratio,1
mrc_l32,setup_slack_ns,0.083151
mrc_l32,synth_cells,67039
mrc_l32,timed_endpoints,75187
mrc_l32,wire_length_um,635505
