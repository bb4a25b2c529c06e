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
