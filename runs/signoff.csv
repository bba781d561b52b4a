name,figure,value
p0f_tile,bench_event_interval_cycles,16
p0f_tile,cell_area_um2,3102.87
p0f_tile,core_area_um2,4538.23
p0f_tile,die_area_um2,4835.19
p0f_tile,excepted_endpoints,0
p0f_tile,exceptions,1
p0f_tile,hold_slack_ns,0.004984
p0f_tile,period_ns,0.941
p0f_tile,power_mw,4.45
p0f_tile,setup_slack_ns,0.086476
p0f_tile,synth_cells,20418
p0f_tile,timed_endpoints,14972
p0f_tile,wire_length_um,98714.9
p0f_top,bench_event_interval_cycles,16
p0f_top,cell_area_um2,5760.15
p0f_top,core_area_um2,59834.9
p0f_top,die_area_um2,60999.5
p0f_top,excepted_endpoints,0
p0f_top,exceptions,1
p0f_top,hold_slack_ns,0.009424
p0f_top,period_ns,0.941
p0f_top,power_mw,89.9347
p0f_top,setup_slack_ns,0.009051
p0f_top,synth_cells,36439
p0f_top,timed_endpoints,31083
p0f_top,wire_length_um,449378
