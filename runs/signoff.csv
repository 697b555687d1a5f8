name,figure,value
psfp,bench_express_latency_cycles,8
psfp,bench_frames_per_us,11.905
psfp,bench_verdict_latency_cycles,13
psfp,cell_area_um2,577931
psfp,core_area_um2,4.05605e+06
psfp,die_area_um2,4.14597e+06
psfp,excepted_endpoints,4111
psfp,exceptions,14
psfp,hold_slack_ns,0.069591
psfp,max_delays_ns,13.333
psfp,period_ns,13.333
psfp,power_mw,149.985
psfp,setup_slack_ns,0.081169
psfp,synth_cells,44249
psfp,timed_endpoints,45245
psfp,wire_length_um,4.7417e+06
psfp_revb,bench_express_latency_cycles,8
psfp_revb,bench_frames_per_us,11.905
psfp_revb,bench_verdict_latency_cycles,13
psfp_revb,cell_area_um2,654722
psfp_revb,core_area_um2,4.05605e+06
psfp_revb,die_area_um2,4.14597e+06
psfp_revb,excepted_endpoints,5237
psfp_revb,exceptions,14
psfp_revb,hold_slack_ns,0.064844
psfp_revb,max_delays_ns,13.333
psfp_revb,period_ns,13.333
psfp_revb,power_mw,143.23
psfp_revb,setup_slack_ns,0.204613
psfp_revb,synth_cells,44500
psfp_revb,timed_endpoints,50791
psfp_revb,wire_length_um,5.16924e+06
