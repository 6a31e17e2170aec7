name,figure,value
bira,bench_candidates_per_cycle,7.9358
bira,bench_cycles,140276
bira,bench_fail_beats_per_cycle,1
bira,bench_lanes,8
bira,cell_area_um2,9626.04
bira,core_area_um2,32170.2
bira,die_area_um2,33771.5
bira,excepted_endpoints,682
bira,exceptions,12
bira,hold_slack_ns,0.001881
bira,max_delays_ns,1
bira,period_ns,1
bira,power_mw,55.4616
bira,search_lane_fill,0.991975
bira,setup_slack_ns,0.012901
bira,synth_cells,57576
bira,timed_endpoints,60655
bira,wire_length_um,533300
