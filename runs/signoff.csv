name,figure,value
iqe_channel,bench_cycles,4520
iqe_channel,bench_latency_cycles,18
iqe_channel,bench_throughput_gsps,16
iqe_channel,cell_area_um2,2708.4
iqe_channel,core_area_um2,7366.4
iqe_channel,die_area_um2,7742.68
iqe_channel,excepted_endpoints,612
iqe_channel,exceptions,13
iqe_channel,hold_slack_ns,0.011776
iqe_channel,max_delays_ns,1
iqe_channel,period_ns,1
iqe_channel,power_mw,23.7377
iqe_channel,setup_slack_ns,0.047729
iqe_channel,synth_cells,15908
iqe_channel,timed_endpoints,12728
iqe_channel,wire_length_um,92298.5
iqe_channel_eco,bench_cycles,4520
iqe_channel_eco,bench_latency_cycles,18
iqe_channel_eco,bench_throughput_gsps,16
iqe_channel_eco,cell_area_um2,2710.03
iqe_channel_eco,core_area_um2,7366.4
iqe_channel_eco,die_area_um2,7742.68
iqe_channel_eco,excepted_endpoints,612
iqe_channel_eco,exceptions,13
iqe_channel_eco,hold_slack_ns,0.011776
iqe_channel_eco,max_delays_ns,1
iqe_channel_eco,period_ns,1
iqe_channel_eco,power_mw,23.7406
iqe_channel_eco,setup_slack_ns,0.048242
iqe_channel_eco,synth_cells,15928
iqe_channel_eco,timed_endpoints,12728
iqe_channel_eco,wire_length_um,92407.1
iqe_channel_r2,bench_cycles,4520
iqe_channel_r2,bench_latency_cycles,18
iqe_channel_r2,bench_throughput_gsps,16
iqe_channel_r2,cell_area_um2,2713.95
iqe_channel_r2,core_area_um2,6226.13
iqe_channel_r2,die_area_um2,6573.48
iqe_channel_r2,excepted_endpoints,612
iqe_channel_r2,exceptions,13
iqe_channel_r2,hold_slack_ns,0.010692
iqe_channel_r2,max_delays_ns,1
iqe_channel_r2,period_ns,1
iqe_channel_r2,power_mw,23.7252
iqe_channel_r2,setup_slack_ns,0.049945
iqe_channel_r2,synth_cells,15928
iqe_channel_r2,timed_endpoints,12728
iqe_channel_r2,wire_length_um,92684.4
iqe_channel_r21,bench_cycles,4520
iqe_channel_r21,bench_latency_cycles,18
iqe_channel_r21,bench_throughput_gsps,16
iqe_channel_r21,cell_area_um2,2743.9
iqe_channel_r21,core_area_um2,6226.13
iqe_channel_r21,die_area_um2,6573.48
iqe_channel_r21,excepted_endpoints,612
iqe_channel_r21,exceptions,13
iqe_channel_r21,hold_slack_ns,0.010694
iqe_channel_r21,max_delays_ns,1
iqe_channel_r21,period_ns,1
iqe_channel_r21,power_mw,23.7261
iqe_channel_r21,setup_slack_ns,0.049017
iqe_channel_r21,synth_cells,15928
iqe_channel_r21,timed_endpoints,12728
iqe_channel_r21,wire_length_um,92880.5
iqe_channel_r22,bench_cycles,4520
iqe_channel_r22,bench_latency_cycles,18
iqe_channel_r22,bench_throughput_gsps,16
iqe_channel_r22,cell_area_um2,2743.9
iqe_channel_r22,core_area_um2,6226.13
iqe_channel_r22,die_area_um2,6573.48
iqe_channel_r22,excepted_endpoints,616
iqe_channel_r22,exceptions,15
iqe_channel_r22,hold_slack_ns,0.010694
iqe_channel_r22,max_delays_ns,1
iqe_channel_r22,period_ns,1
iqe_channel_r22,power_mw,23.7287
iqe_channel_r22,setup_slack_ns,0.04901
iqe_channel_r22,synth_cells,15867
iqe_channel_r22,timed_endpoints,12736
iqe_channel_r22,wire_length_um,93086.2
iqe_channel_r23,bench_cycles,4520
iqe_channel_r23,bench_latency_cycles,18
iqe_channel_r23,bench_throughput_gsps,16
iqe_channel_r23,cell_area_um2,2743.9
iqe_channel_r23,core_area_um2,6226.13
iqe_channel_r23,die_area_um2,6573.48
iqe_channel_r23,excepted_endpoints,616
iqe_channel_r23,exceptions,15
iqe_channel_r23,hold_slack_ns,0.010694
iqe_channel_r23,max_delays_ns,1
iqe_channel_r23,period_ns,1
iqe_channel_r23,power_mw,23.7286
iqe_channel_r23,setup_slack_ns,0.04901
iqe_channel_r23,synth_cells,15798
iqe_channel_r23,timed_endpoints,12736
iqe_channel_r23,wire_length_um,93103.2
iqe_top,bench_cycles,4520
iqe_top,bench_latency_cycles,18
iqe_top,bench_throughput_gsps,16
iqe_top,cell_area_um2,3150.05
iqe_top,core_area_um2,103039
iqe_top,die_area_um2,104527
iqe_top,excepted_endpoints,304
iqe_top,exceptions,13
iqe_top,hold_slack_ns,0.008653
iqe_top,max_delays_ns,1
iqe_top,period_ns,1
iqe_top,power_mw,206.446
iqe_top,setup_slack_ns,0.022764
iqe_top,synth_cells,12172
iqe_top,timed_endpoints,23203
iqe_top,wire_length_um,377536
iqe_top_eco,bench_cycles,4520
iqe_top_eco,bench_latency_cycles,18
iqe_top_eco,bench_throughput_gsps,16
iqe_top_eco,cell_area_um2,3150.05
iqe_top_eco,core_area_um2,103039
iqe_top_eco,die_area_um2,104527
iqe_top_eco,excepted_endpoints,304
iqe_top_eco,exceptions,13
iqe_top_eco,hold_slack_ns,0.008653
iqe_top_eco,max_delays_ns,1
iqe_top_eco,period_ns,1
iqe_top_eco,power_mw,206.42
iqe_top_eco,setup_slack_ns,0.022764
iqe_top_eco,synth_cells,12188
iqe_top_eco,timed_endpoints,23203
iqe_top_eco,wire_length_um,377536
iqe_top_r2,bench_cycles,4520
iqe_top_r2,bench_latency_cycles,18
iqe_top_r2,bench_throughput_gsps,16
iqe_top_r2,cell_area_um2,3205.22
iqe_top_r2,core_area_um2,89360.1
iqe_top_r2,die_area_um2,90731
iqe_top_r2,excepted_endpoints,304
iqe_top_r2,exceptions,13
iqe_top_r2,hold_slack_ns,0.007979
iqe_top_r2,max_delays_ns,1
iqe_top_r2,period_ns,1
iqe_top_r2,power_mw,206.095
iqe_top_r2,setup_slack_ns,0.037442
iqe_top_r2,synth_cells,11722
iqe_top_r2,timed_endpoints,23203
iqe_top_r2,wire_length_um,345477
iqe_top_r21,bench_cycles,4520
iqe_top_r21,bench_latency_cycles,18
iqe_top_r21,bench_throughput_gsps,16
iqe_top_r21,cell_area_um2,3259.2
iqe_top_r21,core_area_um2,89360.1
iqe_top_r21,die_area_um2,90731
iqe_top_r21,excepted_endpoints,304
iqe_top_r21,exceptions,13
iqe_top_r21,hold_slack_ns,0.007979
iqe_top_r21,max_delays_ns,1
iqe_top_r21,period_ns,1
iqe_top_r21,power_mw,206.103
iqe_top_r21,setup_slack_ns,0.052589
iqe_top_r21,synth_cells,11722
iqe_top_r21,timed_endpoints,23203
iqe_top_r21,wire_length_um,345757
iqe_top_r22,bench_cycles,4520
iqe_top_r22,bench_latency_cycles,18
iqe_top_r22,bench_throughput_gsps,16
iqe_top_r22,cell_area_um2,3259.2
iqe_top_r22,core_area_um2,89360.1
iqe_top_r22,die_area_um2,90731
iqe_top_r22,excepted_endpoints,304
iqe_top_r22,exceptions,13
iqe_top_r22,hold_slack_ns,0.007979
iqe_top_r22,max_delays_ns,1
iqe_top_r22,period_ns,1
iqe_top_r22,power_mw,206.124
iqe_top_r22,setup_slack_ns,0.052585
iqe_top_r22,synth_cells,11734
iqe_top_r22,timed_endpoints,23207
iqe_top_r22,wire_length_um,346038
iqe_top_r23,bench_cycles,4520
iqe_top_r23,bench_latency_cycles,18
iqe_top_r23,bench_throughput_gsps,16
iqe_top_r23,cell_area_um2,3259.2
iqe_top_r23,core_area_um2,89360.1
iqe_top_r23,die_area_um2,90731
iqe_top_r23,excepted_endpoints,304
iqe_top_r23,exceptions,13
iqe_top_r23,hold_slack_ns,0.007979
iqe_top_r23,max_delays_ns,1
iqe_top_r23,period_ns,1
iqe_top_r23,power_mw,206.124
iqe_top_r23,setup_slack_ns,0.052584
iqe_top_r23,synth_cells,11721
iqe_top_r23,timed_endpoints,23207
iqe_top_r23,wire_length_um,346159
iqe_top_revb,bench_cycles,4520
iqe_top_revb,bench_latency_cycles,18
iqe_top_revb,bench_throughput_gsps,16
iqe_top_revb,cell_area_um2,3084.11
iqe_top_revb,core_area_um2,103039
iqe_top_revb,die_area_um2,104527
iqe_top_revb,excepted_endpoints,304
iqe_top_revb,exceptions,13
iqe_top_revb,hold_slack_ns,0.009705
iqe_top_revb,max_delays_ns,1
iqe_top_revb,period_ns,1
iqe_top_revb,power_mw,206.202
iqe_top_revb,setup_slack_ns,0.067856
iqe_top_revb,synth_cells,12172
iqe_top_revb,timed_endpoints,23203
iqe_top_revb,wire_length_um,354565
iqe_top_revb_eco,bench_cycles,4520
iqe_top_revb_eco,bench_latency_cycles,18
iqe_top_revb_eco,bench_throughput_gsps,16
iqe_top_revb_eco,cell_area_um2,3084.11
iqe_top_revb_eco,core_area_um2,103039
iqe_top_revb_eco,die_area_um2,104527
iqe_top_revb_eco,excepted_endpoints,304
iqe_top_revb_eco,exceptions,13
iqe_top_revb_eco,hold_slack_ns,0.009705
iqe_top_revb_eco,max_delays_ns,1
iqe_top_revb_eco,period_ns,1
iqe_top_revb_eco,power_mw,206.178
iqe_top_revb_eco,setup_slack_ns,0.067856
iqe_top_revb_eco,synth_cells,12188
iqe_top_revb_eco,timed_endpoints,23203
iqe_top_revb_eco,wire_length_um,354565
iqe_top_revb_r2,bench_cycles,4520
iqe_top_revb_r2,bench_latency_cycles,18
iqe_top_revb_r2,bench_throughput_gsps,16
iqe_top_revb_r2,cell_area_um2,3182.03
iqe_top_revb_r2,core_area_um2,89360.1
iqe_top_revb_r2,die_area_um2,90731
iqe_top_revb_r2,excepted_endpoints,304
iqe_top_revb_r2,exceptions,13
iqe_top_revb_r2,hold_slack_ns,0.008834
iqe_top_revb_r2,max_delays_ns,1
iqe_top_revb_r2,period_ns,1
iqe_top_revb_r2,power_mw,206.012
iqe_top_revb_r2,setup_slack_ns,0.049282
iqe_top_revb_r2,synth_cells,11722
iqe_top_revb_r2,timed_endpoints,23203
iqe_top_revb_r2,wire_length_um,340048
iqe_top_revb_r21,bench_cycles,4520
iqe_top_revb_r21,bench_latency_cycles,18
iqe_top_revb_r21,bench_throughput_gsps,16
iqe_top_revb_r21,cell_area_um2,3232.71
iqe_top_revb_r21,core_area_um2,89360.1
iqe_top_revb_r21,die_area_um2,90731
iqe_top_revb_r21,excepted_endpoints,304
iqe_top_revb_r21,exceptions,13
iqe_top_revb_r21,hold_slack_ns,0.008827
iqe_top_revb_r21,max_delays_ns,1
iqe_top_revb_r21,period_ns,1
iqe_top_revb_r21,power_mw,206.021
iqe_top_revb_r21,setup_slack_ns,0.049281
iqe_top_revb_r21,synth_cells,11722
iqe_top_revb_r21,timed_endpoints,23203
iqe_top_revb_r21,wire_length_um,340303
iqe_top_revb_r22,bench_cycles,4520
iqe_top_revb_r22,bench_latency_cycles,18
iqe_top_revb_r22,bench_throughput_gsps,16
iqe_top_revb_r22,cell_area_um2,3232.71
iqe_top_revb_r22,core_area_um2,89360.1
iqe_top_revb_r22,die_area_um2,90731
iqe_top_revb_r22,excepted_endpoints,304
iqe_top_revb_r22,exceptions,13
iqe_top_revb_r22,hold_slack_ns,0.009026
iqe_top_revb_r22,max_delays_ns,1
iqe_top_revb_r22,period_ns,1
iqe_top_revb_r22,power_mw,206.042
iqe_top_revb_r22,setup_slack_ns,0.049282
iqe_top_revb_r22,synth_cells,11734
iqe_top_revb_r22,timed_endpoints,23207
iqe_top_revb_r22,wire_length_um,340530
iqe_top_revb_r23,bench_cycles,4520
iqe_top_revb_r23,bench_latency_cycles,18
iqe_top_revb_r23,bench_throughput_gsps,16
iqe_top_revb_r23,cell_area_um2,3232.71
iqe_top_revb_r23,core_area_um2,89360.1
iqe_top_revb_r23,die_area_um2,90731
iqe_top_revb_r23,excepted_endpoints,304
iqe_top_revb_r23,exceptions,13
iqe_top_revb_r23,hold_slack_ns,0.009026
iqe_top_revb_r23,max_delays_ns,1
iqe_top_revb_r23,period_ns,1
iqe_top_revb_r23,power_mw,206.042
iqe_top_revb_r23,setup_slack_ns,0.049282
iqe_top_revb_r23,synth_cells,11721
iqe_top_revb_r23,timed_endpoints,23207
iqe_top_revb_r23,wire_length_um,340650
