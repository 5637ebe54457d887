name,figure,value
vdfll,bench_ms_cycles,66945
vdfll,cell_area_um2,977579
vdfll,core_area_um2,7.07248e+06
vdfll,die_area_um2,7.19752e+06
vdfll,excepted_endpoints,14254
vdfll,exceptions,28
vdfll,hold_slack_ns,0.057099
vdfll,max_delays_ns,149.368
vdfll,period_ns,13.333
vdfll,power_mw,137.039
vdfll,setup_slack_ns,-0.185466
vdfll,synth_cells,56764
vdfll,timed_endpoints,64768
vdfll,wire_length_um,7.74575e+06
