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
# so their clock pins leave the net now and are clocked beside the leaf of their nearest flop afterwards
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
# the builder hangs a few flops straight on a branch net that drives leaf buffers: four in run W6, one
# of them 44 um from the branch's buffer, with 66.5 ps of clock-pin slew at TT on the routed wires.
# each such flop gets a leaf buffer of its own, of the branch's leaf buffers' type, driven from the
# branch net and placed at the flop, so that its pin sees a short wire and the insertion of its siblings
set own_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops {}
    set leaf_master "NULL"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $iterm
        } elseif {[string match clkbuf_* [$inst getName]] && $leaf_master eq "NULL"} {
            set leaf_master [$inst getMaster]
        }
    }
    if {$leaf_master eq "NULL" || ![llength $flops]} continue
    foreach iterm $flops {
        set flop [$iterm getInst]
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_own_$own_leaves]
        set own_net [odb::dbNet_create $block clknet_own_$own_leaves]
        $own_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own_net
        $iterm disconnect
        $iterm connect $own_net
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "cts: [$flop getName] on the branch net [$net getName] clocked by [$buffer getName] [$leaf_master getName]"
        incr own_leaves
    }
}
puts "cts: $own_leaves flops on a branch net given a leaf buffer of their own"
# a macro clock pin loads 25 fF, which on a shared leaf slowed that leaf's flop clock pins past 60 ps
# of slew at TT (run R3). each macro gets a leaf buffer of its own, driven from the same net as the
# leaf buffer of its nearest flop, so that it keeps that leaf's insertion and the flops keep their slew
set macro_index 0
foreach pair $macro_leaves {
    lassign $pair inst flop
    set leaf_net [[$flop findITerm CLK] getNet]
    set leaf_buffer "NULL"
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "NULL"} {
        error "the leaf net [$leaf_net getName] of [$flop getName] has no driving buffer"
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    set pin [$inst findITerm $macro_clock_pin]
    $pin connect $net
    # beside the macro's edge at the clock pin; detailed placement moves it to the nearest free site
    set box [$pin getBBox]
    set macro_box [$inst getBBox]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 4 * $site_width : [$macro_box xMax] + 4 * $site_width}]
    $buffer setLocation [expr {$x - $x % $site_width}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] [[$leaf_buffer getMaster] getName] beside [$leaf_buffer getName], the leaf of [$flop getName]"
    incr macro_index
}

# the builder leaves some leaf buffers of the gated subtrees near their clock gate, across a macro
# column from their sinks: 30 um away, with 71 ps of clock-pin slew at TT on the routed wires (run R5).
# each leaf buffer more than 5 um from the centre of its sinks moves there, with its dummy loads,
# before the legalizer puts it on the nearest free site
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_move_limit [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set moved_leaves 0
set moved_distance 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks $inst
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "NULL" || ![llength $sinks] || ![string match clkbuf_* [$driver getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [inst_centre $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [inst_centre $driver] driver_x driver_y
    set shift_x [expr {$centre_x - $driver_x}]
    set shift_y [expr {$centre_y - $driver_y}]
    set distance [expr {abs($shift_x) + abs($shift_y)}]
    if {$distance <= $leaf_move_limit} continue
    foreach inst [concat [list $driver] $dummies] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus PLACED
    }
    incr moved_leaves
    set moved_distance [expr {max($moved_distance, $distance)}]
}
puts [format "cts: %d leaf buffers moved to the centre of their sinks, the furthest by %.1f um" $moved_leaves [um $moved_distance]]

# a gated leaf whose sinks lie on both sides of a macro column crosses it on the clock layers above
# the macros, and one such leaf of partial slot 0 read 208 ps of clock-pin slew at global route and
# 186 ps at TT after routing (run W5). the sinks beyond the column move to a copy of the leaf buffer,
# driven from the same net and placed at their centre
set column_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set merged 0
    set spans {}
    foreach span $column_spans {
        lassign $span x0 x1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0} {
            set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
            set merged 1
        }
        lappend spans $span
    }
    if {!$merged} {
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set column_spans $spans
}
set split_leaves 0
set centred_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2 || ![string match clkbuf_* [$driver getName]]} continue
    lassign [inst_centre $driver] driver_x driver_y
    foreach span $column_spans {
        lassign $span x0 x1
        set west {}
        set east {}
        foreach iterm $sinks {
            lassign [inst_centre [$iterm getInst]] x y
            if {$x < $x0} {
                lappend west $iterm
            } elseif {$x > $x1} {
                lappend east $iterm
            }
        }

        # a leaf buffer moved to the centre of its sinks can stand over the column, and the legalizer
        # then puts it on one side with the other side's sinks 20 to 30 um away across the column,
        # 68.9 ps of clock-pin slew at TT in run W7. such a buffer keeps the larger side and moves to its centre
        set centred [expr {$driver_x >= $x0 && $driver_x <= $x1}]
        if {$centred && (![llength $west] || ![llength $east])} continue
        if {$driver_x < $x0 || ($centred && [llength $west] >= [llength $east])} {
            set near $west
            set far $east
        } else {
            set near $east
            set far $west
        }
        if {![llength $far]} continue
        if {$centred} {
            set sum_x 0
            set sum_y 0
            foreach iterm $near {
                lassign [inst_centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set shift_x [expr {$sum_x / [llength $near] - $driver_x}]
            set shift_y [expr {$sum_y / [llength $near] - $driver_y}]
            foreach inst [concat [list $driver] $dummies] {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
                $inst setPlacementStatus PLACED
            }
            incr centred_splits
        }

        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
        set copy_net [odb::dbNet_create $block [$net getName]_far]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [inst_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        incr split_leaves
        break
    }
}
puts "cts: $split_leaves leaves split at a macro column, $centred_splits of them with the leaf buffer over the column"

# one tester clock drives both ports in shift mode, so the small pclk tree is delayed at its root
# to no earlier than the clk tree's mean insertion; otherwise every crossing from pclk to clk misses hold in shift
set ::clock_tree_built 1
flow_constraints
wire_parasitics
estimate_parasitics -placement

# macros clocked ahead of their flops
proc clock_arrival_at {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        error "no clk arrival at $pin at $corner"
    }
    return [expr {[dict get $times clk $corner] * 1e12}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
set early_macros 0
foreach pair $macro_leaves {
    lassign $pair inst flop
    if {![dict exists $macro_clock_leads [[$inst getMaster] getName]]} continue
    set lead [dict get $macro_clock_leads [[$inst getMaster] getName]]
    set buffer [net_driver [[$inst findITerm $macro_clock_pin] getNet]]
    set net [[$buffer findITerm A] getNet]
    if {![string match BUF* [[[net_driver $net] getMaster] getName]]} {
        error "the leaf of [$inst getName] hangs on [$net getName], which no tree buffer drives"
    }
    set start [clock_arrival_at [[net_driver $net] getName]/Y FF]
    set before [clock_arrival_at [$inst getName]/$macro_clock_pin FF]

    # climb through tree buffers only, never past a clock gate
    set target $net
    while {[clock_arrival_at [[net_driver $target] getName]/Y FF] > $start - $lead} {
        set upper [[[net_driver $target] findITerm A] getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver eq "NULL" || ![string match BUF* [[$upper_driver getMaster] getName]]} break
        set target $upper
    }
    if {$target eq $net} {
        error "no tree buffer above [$net getName] to clock [$inst getName] early from"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $target
    estimate_parasitics -placement
    set after [clock_arrival_at [$inst getName]/$macro_clock_pin FF]
    set flop_arrival [clock_arrival_at [$flop getName]/CLK FF]
    puts [format "cts: %s clocked from %s, %.1f ps at FF against %.1f before and %.1f at its nearest flop" \
        [$inst getName] [$target getName] $after $before $flop_arrival]
    incr early_macros
}
puts "cts: $early_macros macros clocked ahead of their flops"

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

# longest reach of a leaf buffer to its flops, to judge the clock-pin slew before routing
set reaches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![llength $flops]} continue
    lassign [inst_centre $driver] driver_x driver_y
    set reach 0
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    lappend reaches [list $reach [$net getName]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $reaches] 0 4] {
    puts [format "cts: leaf %s reaches its furthest flop %.1f um away" [lindex $entry 1] [um [lindex $entry 0]]]
}
write_db $build_dir/cts.odb
