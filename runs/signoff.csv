name,figure,value
delta_scheduler,bench_accepted_per_cycle,2.932
delta_scheduler,bench_cycles,4642
delta_scheduler,bench_issued_per_cycle,2.65
delta_scheduler,bench_refill_accepted_per_cycle,2.79
delta_scheduler,bench_refill_backlog,1877
delta_scheduler,bench_refill_backlog_end,184
delta_scheduler,bench_refill_base_share,0.29
delta_scheduler,bench_refill_issued_per_cycle,2.581
delta_scheduler,bench_small_base_accepted_per_cycle,3.047
delta_scheduler,bench_small_base_backlog_end,441
delta_scheduler,bench_small_base_issued_per_base,71
delta_scheduler,bench_small_base_issued_per_cycle,2.102
delta_scheduler,bench_window_end_ns,4158.9
delta_scheduler,bench_window_start_ns,3333.3
delta_scheduler,bench_workload_backlog,1874
delta_scheduler,bench_workload_backlog_end,50
delta_scheduler,cell_area_um2,11526.8
delta_scheduler,core_area_um2,37683.8
delta_scheduler,die_area_um2,39386.3
delta_scheduler,excepted_endpoints,160
delta_scheduler,exceptions,12
delta_scheduler,hold_slack_ns,0.013116
delta_scheduler,max_delays_ns,25.176
delta_scheduler,period_ns,1.176
delta_scheduler,power_mw,83.8917
delta_scheduler,setup_slack_ns,0.047486
delta_scheduler,synth_cells,70327
delta_scheduler,timed_endpoints,55770
delta_scheduler,wire_length_um,802999
