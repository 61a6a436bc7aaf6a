name,figure,value
lopperblade,bench_frame_cycles,512
lopperblade,bench_latency_cycles,241
lopperblade,cell_area_um2,15967.8
lopperblade,core_area_um2,58467.4
lopperblade,die_area_um2,60130.7
lopperblade,excepted_endpoints,39920
lopperblade,exceptions,11
lopperblade,hold_slack_ns,0.004334
lopperblade,max_delays_ns,0.976562
lopperblade,period_ns,0.976562
lopperblade,power_mw,100.065
lopperblade,setup_slack_ns,0.047232
lopperblade,synth_cells,98667
lopperblade,timed_endpoints,99038
lopperblade,wire_length_um,659405
lopperblade-b1,bench_frame_cycles,512
lopperblade-b1,bench_latency_cycles,241
lopperblade-b1,cell_area_um2,15967.8
lopperblade-b1,core_area_um2,58467.4
lopperblade-b1,die_area_um2,60130.7
lopperblade-b1,excepted_endpoints,39920
lopperblade-b1,exceptions,11
lopperblade-b1,hold_slack_ns,0.004334
lopperblade-b1,max_delays_ns,0.976562
lopperblade-b1,period_ns,0.976562
lopperblade-b1,power_mw,100.083
lopperblade-b1,setup_slack_ns,0.047094
lopperblade-b1,synth_cells,98530
lopperblade-b1,timed_endpoints,99040
lopperblade-b1,wire_length_um,659928
