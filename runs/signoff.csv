name,figure,value
cse_tile,bench_particles_per_cycle,1
cse_tile,cell_area_um2,5992.16
cse_tile,core_area_um2,8076.74
cse_tile,die_area_um2,8288.9
cse_tile,excepted_endpoints,0
cse_tile,exceptions,1
cse_tile,hold_slack_ns,0.010293
cse_tile,period_ns,0.68
cse_tile,power_mw,10.8622
cse_tile,setup_slack_ns,0.019021
cse_tile,synth_cells,33805
cse_tile,timed_endpoints,42107
cse_tile,wire_length_um,159362
cse_top,bench_particles_per_cycle,1
cse_top,cell_area_um2,4923.3
cse_top,core_area_um2,143913
cse_top,die_area_um2,143913
cse_top,excepted_endpoints,9820
cse_top,exceptions,17
cse_top,hold_slack_ns,0.011098
cse_top,max_delays_ns,6.93
cse_top,period_ns,0.68
cse_top,power_mw,199.273
cse_top,setup_slack_ns,0.019243
cse_top,synth_cells,18698
cse_top,timed_endpoints,52748
cse_top,wire_length_um,592857
