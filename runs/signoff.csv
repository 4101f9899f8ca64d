name,figure,value
gyula_scu,excepted_endpoints,1243
gyula_scu,exceptions,22
gyula_scu,hold_slack_ns,-0.060206
gyula_scu,max_delays_ns,21.909
gyula_scu,period_ns,0.909
gyula_scu,setup_slack_ns,-0.068049
gyula_scu,synth_cells,140460
gyula_scu,timed_endpoints,86669
