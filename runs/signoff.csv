name,figure,value
gyula_scu,bench_tri_interval_cycles,4
gyula_scu,bench_unclipped_latency_cycles,62
gyula_scu,cell_area_um2,20162.9
gyula_scu,core_area_um2,69727.7
gyula_scu,die_area_um2,72027.8
gyula_scu,excepted_endpoints,1247
gyula_scu,exceptions,22
gyula_scu,hold_slack_ns,0.003703
gyula_scu,max_delays_ns,21.909
gyula_scu,period_ns,0.909
gyula_scu,power_mw,84.4816
gyula_scu,setup_slack_ns,0.007337
gyula_scu,synth_cells,126435
gyula_scu,timed_endpoints,85659
gyula_scu,wire_length_um,781238
