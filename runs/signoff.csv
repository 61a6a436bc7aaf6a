name,figure,value
lopperblade,bench_frame_cycles,512
lopperblade,bench_latency_cycles,241
lopperblade,cell_area_um2,16156.3
lopperblade,core_area_um2,58302.4
lopperblade,die_area_um2,59963.3
lopperblade,excepted_endpoints,600
lopperblade,exceptions,10
lopperblade,hold_slack_ns,0.004101
lopperblade,max_delays_ns,0.976562
lopperblade,period_ns,0.976562
lopperblade,power_mw,94.3434
lopperblade,setup_slack_ns,0.041841
lopperblade,synth_cells,98427
lopperblade,timed_endpoints,77712
lopperblade,wire_length_um,633787
