source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads

read_db $build_dir/grt.odb
if {![grt::have_routes]} {
    error "grt.odb holds no global routes"
}
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $build_dir/route_antenna.rpt

write_db $build_dir/route.odb
