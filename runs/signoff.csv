name,figure,value
cse_tile,bench_particles_per_cycle,1
cse_tile,cell_area_um2,6042.2
cse_tile,core_area_um2,8076.74
cse_tile,die_area_um2,8288.9
cse_tile,excepted_endpoints,0
cse_tile,exceptions,1
cse_tile,hold_slack_ns,0.01037
cse_tile,period_ns,0.68
cse_tile,power_mw,10.8819
cse_tile,setup_slack_ns,0.022425
cse_tile,synth_cells,33509
cse_tile,timed_endpoints,42233
cse_tile,wire_length_um,160044
cse_top,bench_particles_per_cycle,1
cse_top,cell_area_um2,5233.24
cse_top,core_area_um2,143772
cse_top,die_area_um2,143772
cse_top,excepted_endpoints,10274
cse_top,exceptions,17
cse_top,hold_slack_ns,0.00454
cse_top,max_delays_ns,6.93
cse_top,period_ns,0.68
cse_top,power_mw,201.485
cse_top,setup_slack_ns,0.027345
cse_top,synth_cells,18675
cse_top,timed_endpoints,53431
cse_top,wire_length_um,619220
cse_top_m2,bench_particles_per_cycle,1
cse_top_m2,cell_area_um2,5081.95
cse_top_m2,core_area_um2,143772
cse_top_m2,die_area_um2,143772
cse_top_m2,excepted_endpoints,10196
cse_top_m2,exceptions,17
cse_top_m2,hold_slack_ns,3e-05
cse_top_m2,max_delays_ns,6.93
cse_top_m2,period_ns,0.68
cse_top_m2,power_mw,200.015
cse_top_m2,setup_slack_ns,0.01606
cse_top_m2,synth_cells,18746
cse_top_m2,timed_endpoints,53314
cse_top_m2,wire_length_um,614565
