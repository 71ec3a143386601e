name,figure,value
delta_scheduler,bench_accepted_per_cycle,2.99
delta_scheduler,bench_cycles,4642
delta_scheduler,bench_issued_per_cycle,2.472
delta_scheduler,bench_refill_accepted_per_cycle,3.161
delta_scheduler,bench_refill_backlog,1873
delta_scheduler,bench_refill_backlog_end,1303
delta_scheduler,bench_refill_base_share,0.283
delta_scheduler,bench_refill_issued_per_cycle,0.936
delta_scheduler,bench_window_end_ns,4156.5
delta_scheduler,bench_window_start_ns,3331
delta_scheduler,bench_workload_backlog,1872
delta_scheduler,bench_workload_backlog_end,165
delta_scheduler,cell_area_um2,9806.32
delta_scheduler,core_area_um2,37683.8
delta_scheduler,die_area_um2,39386.3
delta_scheduler,excepted_endpoints,160
delta_scheduler,exceptions,12
delta_scheduler,hold_slack_ns,0.01287
delta_scheduler,max_delays_ns,25.176
delta_scheduler,period_ns,1.176
delta_scheduler,power_mw,82.7089
delta_scheduler,setup_slack_ns,0.047212
delta_scheduler,synth_cells,56131
delta_scheduler,timed_endpoints,51734
delta_scheduler,wire_length_um,608648
