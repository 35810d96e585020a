name,figure,value
dfr_carrier,bench_drain_cycles,6480
dfr_carrier,bench_grant_latency,8
dfr_carrier,bench_mbist_cycles,45097
dfr_carrier,cell_area_um2,455774
dfr_carrier,core_area_um2,1.74846e+06
dfr_carrier,die_area_um2,2.83488e+06
dfr_carrier,excepted_endpoints,20
dfr_carrier,exceptions,7
dfr_carrier,hold_slack_ns,0.115217
dfr_carrier,max_delays_ns,11.764
dfr_carrier,period_ns,11.764
dfr_carrier,power_mw,52.3103
dfr_carrier,setup_slack_ns,0.77937
dfr_carrier,synth_cells,16192
dfr_carrier,timed_endpoints,63349
dfr_carrier,wire_length_um,1.46269e+06
