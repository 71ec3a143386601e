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
# leaves no wider than 20 um and no larger than 12 sinks keep the clock pins' slew at TT within 60 ps
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_max_diameter 20 -sink_clustering_size 12
foreach pair $macro_leaves {
    lassign $pair inst flop
    [$inst findITerm $macro_clock_pin] connect [[$flop findITerm CLK] getNet]
    puts "cts: [$inst getName] clocked from the leaf of [$flop getName]"
}

# one tester clock drives both ports in shift mode, so the small pclk tree is delayed at its root
# to no earlier than the clk tree's mean insertion; otherwise every crossing from pclk to clk misses hold in shift
set ::clock_tree_built 1
flow_constraints
wire_parasitics
estimate_parasitics -placement
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_limit 40
set target [mean_clock_arrival clk SS]
proc insert_pclk_delay {index} {
    set block [ord::get_db_block]
    set pclk_port [$block findBTerm pclk]
    set pclk_net [$pclk_port getNet]
    set pin_box [[lindex [$pclk_port getBPins] 0] getBBox]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_balance_buffer] pclk_delay_$index]
    set net [odb::dbNet_create $block pclk_delayed_$index]
    $net setSigType CLOCK
    foreach iterm [$pclk_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $pclk_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$pin_box xMin] - [$pin_box xMin] % $site_width}] [expr {[[$block getCoreArea] yMax] - 2 * [[$row getBBox] dy]}]
    $buffer setPlacementStatus PLACED
}

# one stage at a time, because the first stages also unload the port and so read faster than the rest
set delays 0
while {[mean_clock_arrival pclk SS] < $target} {
    if {$delays == $clock_balance_limit} {
        error "pclk stays [expr {$target - [mean_clock_arrival pclk SS]}] ps early after $delays delay buffers"
    }
    insert_pclk_delay $delays
    estimate_parasitics -placement
    incr delays
}
puts [format "cts: %d delay buffers at the pclk root, mean insertion %.1f ps against %.1f ps on clk at SS" $delays [mean_clock_arrival pclk SS] $target]

global_connect
detailed_placement
check_placement -verbose
write_db $build_dir/cts.odb
