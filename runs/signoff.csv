name,figure,value
psu,bench_cycles,9349
psu,bench_prims_per_kcycle,249.8
psu,bench_rast_drain_per_kcycle,383.4
psu,cell_area_um2,16219.8
psu,core_area_um2,43784.3
psu,die_area_um2,45720.5
psu,excepted_endpoints,1988
psu,exceptions,22
psu,hold_slack_ns,0.001238
psu,max_delays_ns,1
psu,period_ns,1
psu,power_mw,105.481
psu,setup_slack_ns,0.017169
psu,synth_cells,91678
psu,timed_endpoints,66658
psu,wire_length_um,851226
