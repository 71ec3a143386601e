source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl

# slow corner for setup, fast corner for hold
define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $build_dir/stitch.odb

# constraints with the tree in place, so port budgets follow the mean arrival at the registers
set ::clock_tree_built 1
flow_constraints
wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use $dont_use
unset_dont_use $repair_allowed
estimate_parasitics -placement
report_clock_skew

# timing repair on the built tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/repair.odb
stage_report repair
