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
read_db $build_dir/place.odb
set block [ord::get_db_block]
flow_constraints
wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use $dont_use
unset_dont_use $repair_allowed

# the tree builder would give the macros a tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net now and join the leaf of their nearest flop afterwards
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest "NULL"
    set best 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![string match SDFH* [[$sink getMaster] getName]]} continue
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "macro [$inst getName] shares its clock net [$net getName] with no flop"
    }
    $pin disconnect
    lappend macro_leaves [list $inst $nearest]
}

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
foreach pair $macro_leaves {
    lassign $pair inst flop
    [$inst findITerm $macro_clock_pin] connect [[$flop findITerm CLK] getNet]
    puts "cts: [$inst getName] clocked from the leaf of [$flop getName]"
}
estimate_parasitics -placement
detailed_placement

check_placement -verbose
write_db $build_dir/cts.odb
