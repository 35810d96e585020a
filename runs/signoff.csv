name,figure,value
dfr_carrier,bench_drain_cycles,6480
dfr_carrier,bench_grant_latency,8
dfr_carrier,bench_mbist_cycles,45097
dfr_carrier,bench_mbist_done_ns,537338
dfr_carrier,bench_mbist_start_ns,6818
dfr_carrier,cell_area_um2,455897
dfr_carrier,core_area_um2,1.74846e+06
dfr_carrier,die_area_um2,2.83488e+06
dfr_carrier,excepted_endpoints,24
dfr_carrier,exceptions,7
dfr_carrier,hold_slack_ns,0.120772
dfr_carrier,max_delays_ns,11.764
dfr_carrier,period_ns,11.764
dfr_carrier,power_mw,53.6801
dfr_carrier,setup_slack_ns,0.888821
dfr_carrier,synth_cells,16192
dfr_carrier,timed_endpoints,63351
dfr_carrier,wire_length_um,1.44752e+06
dfr_top,bench_drain_cycles,6480
dfr_top,bench_grant_latency,8
dfr_top,bench_mbist_cycles,45097
dfr_top,bench_mbist_done_ns,537338
dfr_top,bench_mbist_start_ns,6818
dfr_top,cell_area_um2,491802
dfr_top,core_area_um2,1.77793e+07
dfr_top,die_area_um2,2.64988e+07
dfr_top,excepted_endpoints,958
dfr_top,exceptions,11
dfr_top,hold_slack_ns,0.062985
dfr_top,max_delays_ns,81.764
dfr_top,period_ns,11.764
dfr_top,power_mw,219.369
dfr_top,setup_slack_ns,0.937645
dfr_top,synth_cells,12897
dfr_top,timed_endpoints,74603
dfr_top,wire_length_um,2.89334e+06
