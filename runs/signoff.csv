name,figure,value
rce_tile,cell_area_um2,2900.33
rce_tile,core_area_um2,5602.69
rce_tile,die_area_um2,5771.52
rce_tile,excepted_endpoints,0
rce_tile,exceptions,1
rce_tile,hold_slack_ns,0.009712
rce_tile,period_ns,0.909
rce_tile,power_mw,9.48461
rce_tile,setup_slack_ns,0.174498
rce_tile,synth_cells,17835
rce_tile,timed_endpoints,14468
rce_tile,wire_length_um,70437.9
