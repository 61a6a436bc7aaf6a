name,figure,value
lopperblade,bench_frame_cycles,512
lopperblade,bench_latency_cycles,241
lopperblade,cell_area_um2,16259
lopperblade,core_area_um2,58302.4
lopperblade,die_area_um2,59963.3
lopperblade,excepted_endpoints,600
lopperblade,exceptions,10
lopperblade,hold_slack_ns,0.004117
lopperblade,max_delays_ns,0.976562
lopperblade,period_ns,0.976562
lopperblade,power_mw,100.151
lopperblade,setup_slack_ns,0.03777
lopperblade,synth_cells,101675
lopperblade,timed_endpoints,79324
lopperblade,wire_length_um,664047
lopperblade-b1,bench_frame_cycles,512
lopperblade-b1,bench_latency_cycles,241
lopperblade-b1,cell_area_um2,16259
lopperblade-b1,core_area_um2,58302.4
lopperblade-b1,die_area_um2,59963.3
lopperblade-b1,excepted_endpoints,600
lopperblade-b1,exceptions,10
lopperblade-b1,hold_slack_ns,0.004117
lopperblade-b1,max_delays_ns,0.976562
lopperblade-b1,period_ns,0.976562
lopperblade-b1,power_mw,100.169
lopperblade-b1,setup_slack_ns,0.037792
lopperblade-b1,synth_cells,101711
lopperblade-b1,timed_endpoints,79326
lopperblade-b1,wire_length_um,664530
lopperblade-l8,bench_frame_cycles,512
lopperblade-l8,bench_latency_cycles,241
lopperblade-l8,cell_area_um2,17778.3
lopperblade-l8,core_area_um2,66311.7
lopperblade-l8,die_area_um2,68082.3
lopperblade-l8,excepted_endpoints,600
lopperblade-l8,exceptions,10
lopperblade-l8,hold_slack_ns,0.004465
lopperblade-l8,max_delays_ns,0.976562
lopperblade-l8,period_ns,0.976562
lopperblade-l8,power_mw,112.968
lopperblade-l8,setup_slack_ns,0.040911
lopperblade-l8,synth_cells,111874
lopperblade-l8,timed_endpoints,86222
lopperblade-l8,wire_length_um,738724
