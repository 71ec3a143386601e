source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl

define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $build_dir/repair.odb
set ::clock_tree_built 1
flow_constraints
wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer $routing_adjustment
set_dont_use $dont_use
unset_dont_use $repair_allowed

# global route, kept with its overflow so that the congestion can be read
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair with global-route parasitics. the scan inputs' long wires read about 7 ps faster after
# extraction than here, so their hold is repaired against an input 15 ps early. slew and load keep
# 10% of their limits, since one driver read 23.2 fF against 23.04 at FF after extraction (run S1)
set_input_delay {*}[at_mean_arrival clk] -min -15 [get_ports scan_in*]
# the ingress data paths read up to 14 ps worse at sign-off than here, since their crossbar slots
# sit on gated leaves 33 ps after the mean arrival (run S4), so their hold is repaired against an
# input 20 ps early. the valid and ready inputs keep 10 ps, because ingress valid also reaches the
# width register on a path with little setup slack
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports ingress*_data*]
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {ingress*_valid egress*_ready}]
# slew keeps 30% of its limit: one 123 um net read 264.6 ps here and 377.8 ps at sign-off, against
# 320 (run W5)
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
# delay cells first where setup keeps its margin, since they are over twice as slow at SS as at FF,
# then buffers for the paths that are tight at both ends, such as the egress data registers
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# the hold buffers were placed and routed after the repair's own estimate, which left a scan hop at
# -0.0 ps at FF (run W5), so hold is repaired once more on their routes
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/grt_congestion_hold.rpt
estimate_parasitics -global_routing

check_antennas
filler_placement $fill_cells
check_placement -verbose

write_db $build_dir/grt.odb
stage_report grt
