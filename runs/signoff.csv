name,figure,value
delta_scheduler,bench_accepted_per_cycle,2.954
delta_scheduler,bench_cycles,4642
delta_scheduler,bench_issued_per_cycle,2.655
delta_scheduler,bench_refill_accepted_per_cycle,2.781
delta_scheduler,bench_refill_backlog,1871
delta_scheduler,bench_refill_backlog_end,194
delta_scheduler,bench_refill_base_share,0.28
delta_scheduler,bench_refill_issued_per_cycle,2.553
delta_scheduler,bench_small_base_accepted_per_cycle,2.917
delta_scheduler,bench_small_base_backlog_end,460
delta_scheduler,bench_small_base_issued_per_base,69.4
delta_scheduler,bench_small_base_issued_per_cycle,2.056
delta_scheduler,bench_window_end_ns,4158.9
delta_scheduler,bench_window_start_ns,3333.3
delta_scheduler,bench_workload_backlog,1874
delta_scheduler,bench_workload_backlog_end,36
delta_scheduler,cell_area_um2,10991.6
delta_scheduler,core_area_um2,37683.8
delta_scheduler,die_area_um2,39386.3
delta_scheduler,excepted_endpoints,160
delta_scheduler,exceptions,12
delta_scheduler,hold_slack_ns,0.015239
delta_scheduler,max_delays_ns,25.176
delta_scheduler,period_ns,1.176
delta_scheduler,power_mw,83.6315
delta_scheduler,setup_slack_ns,0.041868
delta_scheduler,synth_cells,66741
delta_scheduler,timed_endpoints,55674
delta_scheduler,wire_length_um,732024
