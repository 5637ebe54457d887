name,figure,value
vdfll,bench_ms_cycles,66937
vdfll,cell_area_um2,957319
vdfll,core_area_um2,7.07248e+06
vdfll,die_area_um2,7.19752e+06
vdfll,excepted_endpoints,14160
vdfll,exceptions,28
vdfll,hold_slack_ns,0.07255
vdfll,max_delays_ns,149.368
vdfll,period_ns,13.333
vdfll,power_mw,131.137
vdfll,setup_slack_ns,-1.29488
vdfll,synth_cells,56412
vdfll,timed_endpoints,64289
vdfll,wire_length_um,7.32022e+06
