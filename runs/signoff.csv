name,figure,value
vdfll,bench_ms_cycles,66945
vdfll,cell_area_um2,978224
vdfll,core_area_um2,7.07248e+06
vdfll,die_area_um2,7.19752e+06
vdfll,excepted_endpoints,14146
vdfll,exceptions,28
vdfll,hold_slack_ns,0.072306
vdfll,max_delays_ns,149.368
vdfll,period_ns,13.333
vdfll,power_mw,136.976
vdfll,setup_slack_ns,-3.44616
vdfll,synth_cells,56557
vdfll,timed_endpoints,64705
vdfll,wire_length_um,7.91044e+06
