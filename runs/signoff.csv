name,figure,value
cru,bench_confirm_cycles,8
cru,bench_reads_per_cycle,0.606
cru,cell_area_um2,17067.7
cru,core_area_um2,44763.9
cru,die_area_um2,45708.4
cru,excepted_endpoints,364
cru,exceptions,15
cru,hold_slack_ns,-0.018275
cru,max_delays_ns,1.25
cru,period_ns,1.25
cru,power_mw,83.3794
cru,setup_slack_ns,-0.048855
cru,synth_cells,106771
cru,timed_endpoints,72958
cru,wire_length_um,1.20621e+06
