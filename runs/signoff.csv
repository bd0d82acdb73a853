name,figure,value
cru,bench_confirm_cycles,8
cru,bench_reads_per_cycle,0.606
cru,cell_area_um2,16982.7
cru,core_area_um2,44763.9
cru,die_area_um2,45708.4
cru,excepted_endpoints,364
cru,exceptions,15
cru,hold_slack_ns,-0.026235
cru,max_delays_ns,1.25
cru,period_ns,1.25
cru,power_mw,83.9472
cru,setup_slack_ns,-0.050418
cru,synth_cells,106267
cru,timed_endpoints,72960
cru,wire_length_um,1.22837e+06
