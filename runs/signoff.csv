name,figure,value
rrg_channel,bench_codeword_cycles,11146
rrg_channel,bench_cycles,37298
rrg_channel,bench_iteration_cycles,1088
rrg_channel,bench_lanes,32
rrg_channel,bench_turnaround_cycles,8
rrg_channel,cell_area_um2,21111
rrg_channel,core_area_um2,47286.8
rrg_channel,die_area_um2,48250.7
rrg_channel,excepted_endpoints,0
rrg_channel,exceptions,9
rrg_channel,hold_slack_ns,-0.009695
rrg_channel,iteration_cycles_at_64_lanes,544
rrg_channel,period_ns,1.25
rrg_channel,power_mw,139.495
rrg_channel,setup_slack_ns,0.037196
rrg_channel,synth_cells,99038
rrg_channel,timed_endpoints,244071
rrg_channel,wire_length_um,745507
