name,figure,value
iqe_channel,bench_cycles,4520
iqe_channel,bench_latency_cycles,18
iqe_channel,bench_throughput_gsps,16
iqe_channel,cell_area_um2,2719.08
iqe_channel,core_area_um2,7366.4
iqe_channel,die_area_um2,7742.68
iqe_channel,excepted_endpoints,612
iqe_channel,exceptions,14
iqe_channel,hold_slack_ns,0.009958
iqe_channel,max_delays_ns,1
iqe_channel,period_ns,1
iqe_channel,power_mw,23.7531
iqe_channel,setup_slack_ns,0.049004
iqe_channel,synth_cells,15908
iqe_channel,timed_endpoints,10283
iqe_channel,wire_length_um,92117.3
iqe_top,bench_cycles,4520
iqe_top,bench_latency_cycles,18
iqe_top,bench_throughput_gsps,16
iqe_top,cell_area_um2,3258.63
iqe_top,core_area_um2,103039
iqe_top,die_area_um2,104527
iqe_top,excepted_endpoints,304
iqe_top,exceptions,14
iqe_top,hold_slack_ns,0.007218
iqe_top,max_delays_ns,1
iqe_top,period_ns,1
iqe_top,power_mw,207.579
iqe_top,setup_slack_ns,0.049818
iqe_top,synth_cells,12181
iqe_top,timed_endpoints,19110
iqe_top,wire_length_um,367298
iqe_top_revb,bench_cycles,4520
iqe_top_revb,bench_latency_cycles,18
iqe_top_revb,bench_throughput_gsps,16
iqe_top_revb,cell_area_um2,3195.59
iqe_top_revb,core_area_um2,103039
iqe_top_revb,die_area_um2,104527
iqe_top_revb,excepted_endpoints,304
iqe_top_revb,exceptions,14
iqe_top_revb,hold_slack_ns,0.007621
iqe_top_revb,max_delays_ns,1
iqe_top_revb,period_ns,1
iqe_top_revb,power_mw,207.403
iqe_top_revb,setup_slack_ns,0.044975
iqe_top_revb,synth_cells,12181
iqe_top_revb,timed_endpoints,19110
iqe_top_revb,wire_length_um,374518
