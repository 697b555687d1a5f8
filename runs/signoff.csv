name,figure,value
psfp,bench_express_latency_cycles,8
psfp,bench_frames_per_us,11.905
psfp,bench_verdict_latency_cycles,13
psfp,cell_area_um2,566465
psfp,core_area_um2,4.37951e+06
psfp,die_area_um2,4.47293e+06
psfp,excepted_endpoints,4069
psfp,exceptions,14
psfp,hold_slack_ns,0.108167
psfp,max_delays_ns,13.333
psfp,period_ns,13.333
psfp,power_mw,149.523
psfp,setup_slack_ns,-1.70519
psfp,synth_cells,42529
psfp,timed_endpoints,45235
psfp,wire_length_um,4.39927e+06
