name,figure,value
delta_scheduler,bench_accepted_per_cycle,2.99
delta_scheduler,bench_cycles,4583
delta_scheduler,bench_issued_per_cycle,2.472
delta_scheduler,bench_window_end_ns,4156.5
delta_scheduler,bench_window_start_ns,3331
delta_scheduler,bench_workload_backlog,1872
delta_scheduler,bench_workload_backlog_end,165
delta_scheduler,cell_area_um2,9105.44
delta_scheduler,core_area_um2,37683.8
delta_scheduler,die_area_um2,39386.3
delta_scheduler,excepted_endpoints,160
delta_scheduler,exceptions,12
delta_scheduler,hold_slack_ns,0.005922
delta_scheduler,max_delays_ns,25.176
delta_scheduler,period_ns,1.176
delta_scheduler,power_mw,82.3817
delta_scheduler,setup_slack_ns,0.066326
delta_scheduler,synth_cells,52806
delta_scheduler,timed_endpoints,48454
delta_scheduler,wire_length_um,543151
