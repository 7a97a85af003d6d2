name,figure,value
rce_tile,cell_area_um2,2896.56
rce_tile,core_area_um2,5193.98
rce_tile,die_area_um2,5356.8
rce_tile,excepted_endpoints,0
rce_tile,exceptions,1
rce_tile,hold_slack_ns,0.009938
rce_tile,period_ns,0.909
rce_tile,power_mw,9.45943
rce_tile,setup_slack_ns,0.186665
rce_tile,synth_cells,17835
rce_tile,timed_endpoints,14468
rce_tile,wire_length_um,69139.4
rce_top,bench_segment_cycles,126
rce_top,bench_short_segment_62_cycles,79.99
rce_top,bench_short_segment_cycles,92.96
rce_top,cell_area_um2,24447
rce_top,core_area_um2,44844
rce_top,die_area_um2,80433.4
rce_top,excepted_endpoints,5152
rce_top,exceptions,13
rce_top,hold_slack_ns,0.003228
rce_top,max_delays_ns,30.909
rce_top,period_ns,0.909
rce_top,power_mw,167.456
rce_top,setup_slack_ns,0.086439
rce_top,synth_cells,105711
rce_top,timed_endpoints,250788
rce_top,wire_length_um,1.00438e+06
