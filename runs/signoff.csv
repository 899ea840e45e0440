name,figure,value
dtf_engine,bench_eoe_latency_cycles,3200
dtf_engine,bench_hypotheses_per_engine_event,512
dtf_engine,cell_area_um2,13826.9
dtf_engine,core_area_um2,35422.2
dtf_engine,die_area_um2,35854.6
dtf_engine,excepted_endpoints,0
dtf_engine,exceptions,2
dtf_engine,hold_slack_ns,0.003613
dtf_engine,period_ns,0.998
dtf_engine,power_mw,31.9703
dtf_engine,setup_slack_ns,0.040862
dtf_engine,synth_cells,74397
dtf_engine,timed_endpoints,72674
dtf_engine,wire_length_um,446025
dtf_top,bench_eoe_latency_cycles,3200
dtf_top,bench_hypotheses_per_engine_event,512
dtf_top,cell_area_um2,2282.64
dtf_top,core_area_um2,368232
dtf_top,die_area_um2,370866
dtf_top,excepted_endpoints,78
dtf_top,exceptions,12
dtf_top,hold_slack_ns,0.009084
dtf_top,max_delays_ns,0.5
dtf_top,period_ns,0.998
dtf_top,power_mw,264.87
dtf_top,setup_slack_ns,0.028677
dtf_top,synth_cells,7107
dtf_top,timed_endpoints,13212
dtf_top,wire_length_um,243466
