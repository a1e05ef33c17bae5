name,figure,value
mme_engine,bench_idle_end_ns,955833
mme_engine,bench_idle_start_ns,491481
mme_engine,bench_iteration_cycles,20
mme_engine,bench_lanes,8
mme_engine,bench_step_cycles,73
mme_engine,bench_workload_end_ns,870406
mme_engine,bench_workload_start_ns,469954
mme_engine,cell_area_um2,745913
mme_engine,core_area_um2,2.98548e+06
mme_engine,die_area_um2,3.05845e+06
mme_engine,excepted_endpoints,22389
mme_engine,exceptions,25
mme_engine,hold_slack_ns,0.085368
mme_engine,iteration_cycles_at_8_lanes,20
mme_engine,max_delays_ns,62.5
mme_engine,period_ns,12.5
mme_engine,power_mw,78.9421
mme_engine,setup_slack_ns,-1.14588
mme_engine,step_cycles_at_8_lanes,73
mme_engine,synth_cells,94112
mme_engine,timed_endpoints,34285
mme_engine,wire_length_um,3.67622e+06
