name,figure,value
lopperblade,bench_frame_cycles,512
lopperblade,bench_latency_cycles,241
lopperblade,cell_area_um2,16153.4
lopperblade,core_area_um2,58302.4
lopperblade,die_area_um2,59963.3
lopperblade,excepted_endpoints,38254
lopperblade,exceptions,11
lopperblade,hold_slack_ns,-0.006631
lopperblade,max_delays_ns,0.976562
lopperblade,period_ns,0.976562
lopperblade,power_mw,94.3376
lopperblade,setup_slack_ns,0.041829
lopperblade,synth_cells,98427
lopperblade,timed_endpoints,96539
lopperblade,wire_length_um,633774
