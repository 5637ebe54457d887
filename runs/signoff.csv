name,figure,value
vdfll,bench_ms_cycles,66945
vdfll,cell_area_um2,977185
vdfll,core_area_um2,7.07248e+06
vdfll,die_area_um2,7.19752e+06
vdfll,excepted_endpoints,14264
vdfll,exceptions,28
vdfll,hold_slack_ns,0.07536
vdfll,max_delays_ns,149.368
vdfll,period_ns,13.333
vdfll,power_mw,136.492
vdfll,setup_slack_ns,-0.207681
vdfll,synth_cells,56764
vdfll,timed_endpoints,64773
vdfll,wire_length_um,7.75625e+06
