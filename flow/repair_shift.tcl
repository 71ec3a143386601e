source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl

# hold repair in shift mode, after the functional repair. one tester clock drives clk and pclk in
# shift, so the functional crossings between them are timed for hold there, while the functional
# constraints cut them. the tree builder cannot align the two trees to the shortest of those paths
define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $build_dir/repair_func.odb
set ::clock_tree_built 1
read_sdc $root/constraints/shift.sdc
wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use $dont_use
unset_dont_use $repair_allowed
estimate_parasitics -placement

# the crossings' hold read 35 ps worse at sign-off than on placement estimates (+4.6 ps against
# -30.5 ps at SS, run R3), since the two trees' wires grow by different amounts once routed. so
# the crossings alone carry that much more hold uncertainty here. the flow-only figure leaves the
# sign-off constraints as they are; every other shift path keeps the shift uncertainty
set crossing_hold_uncertainty [expr {8 + 40}]
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks clk] -to [get_clocks pclk]
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks pclk] -to [get_clocks clk]
report_worst_slack -min
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

write_db $build_dir/repair.odb
stage_report repair_shift
