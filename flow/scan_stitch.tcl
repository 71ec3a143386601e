source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $build_dir/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
flow_constraints
wire_parasitics
set_dont_use $dont_use
unset_dont_use $repair_allowed

# clock port behind each flop, through clock gates and buffers
proc clock_root {net} {
    for {set steps 0} {$steps < 64} {incr steps} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
    error "clock net [$net getName] is too deep"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set apb_flops {}
set root_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict set root_of [$inst getName] $root
    if {$root eq "pclk"} {
        lappend apb_flops $inst
    } elseif {$root eq "clk"} {
        lappend flops $inst
    } else {
        error "flop [$inst getName] is clocked from $root"
    }
}
set total [expr {[llength $flops] + [llength $apb_flops]}]
set chain_count 8
puts [format "scan_stitch: %d flops, %d on clk and %d on pclk" $total [llength $flops] [llength $apb_flops]]

# chains follow the clk tree depth first, so that a hop between leaves mostly joins two leaves of one
# branch buffer. in run W8, with chains in strips west to east, 700 of the 1,216 hops between leaves
# of different branches missed hold at FF before repair, against 14 of the 239 between sibling leaves
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the tree below a clock net: its flops, and the nets that its buffers, inverters and clock gates drive
proc tree_children {net} {
    set flops {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
            continue
        }
        set output ""
        if {[string match ICG* $master]} {
            set output GCLK
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output Y
        }
        if {$output eq ""} continue
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net ne "NULL" && [llength [$out_net getITerms]] > 1} {
            lappend nets $out_net
        }
    }
    return [list $flops $nets]
}

# flop count and centre of each subtree
proc tree_weigh {net} {
    lassign [tree_children $net] flops nets
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [centre $inst] x y
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    foreach child $nets {
        lassign [tree_weigh $child] child_count child_x child_y
        incr count $child_count
        set sum_x [expr {$sum_x + $child_count * $child_x}]
        set sum_y [expr {$sum_y + $child_count * $child_y}]
    }
    set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {0 0}}]
    dict set ::subtree_weight [$net getName] [list $count {*}$centre]
    return [list $count {*}$centre]
}

# nearest first from the cursor, names breaking ties so that the order repeats
proc nearest_first {items cursor} {
    set order {}
    while {[llength $items]} {
        set best -1
        set best_key {}
        for {set index 0} {$index < [llength $items]} {incr index} {
            lassign [lindex $items $index] point name
            set key [list [distance $point $cursor] $name]
            if {$best < 0 || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [string compare $name [lindex $best_key 1]] < 0)} {
                set best $index
                set best_key $key
            }
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        set cursor [lindex $item 0]
    }
    return $order
}

proc tree_walk {net} {
    lassign [tree_children $net] flops nets
    set members [lmap inst $flops {list [centre $inst] [$inst getName] $inst}]
    foreach item [nearest_first $members $::walk_cursor] {
        lappend ::walk_order [lindex $item 2]
        set ::walk_cursor [lindex $item 0]
    }
    set children {}
    foreach child $nets {
        set weight [dict get $::subtree_weight [$child getName]]
        if {[lindex $weight 0] == 0} continue
        lappend children [list [lrange $weight 1 2] [$child getName] $child]
    }
    # each child is chosen as the walk reaches it, since the cursor moves through the one before
    while {[llength $children]} {
        set next [lindex [nearest_first $children $::walk_cursor] 0]
        set children [lsearch -all -inline -not -exact $children $next]
        tree_walk [lindex $next 2]
    }
}

set clk_net [[$block findBTerm clk] getNet]
set subtree_weight [dict create]
tree_weigh $clk_net
set core [$block getCoreArea]
set walk_cursor [list [$core xMin] [$core yMin]]
set walk_order {}
tree_walk $clk_net
if {[llength $walk_order] != [llength $flops] || [llength [lsort -unique [lmap inst $walk_order {$inst getName}]]] != [llength $flops]} {
    error "the clk tree walk reached [llength $walk_order] flops, not the [llength $flops] on clk"
}
set flops $walk_order

# the pclk flops join the chain nearest them, ahead of its lockup latch
set apb_x 0.0
set apb_y 0.0
foreach inst $apb_flops {
    lassign [centre $inst] x y
    set apb_x [expr {$apb_x + $x / [llength $apb_flops]}]
    set apb_y [expr {$apb_y + $y / [llength $apb_flops]}]
}
set nearest_index 0
set nearest_distance -1
for {set index 0} {$index < [llength $flops]} {incr index} {
    set gap [distance [centre [lindex $flops $index]] [list $apb_x $apb_y]]
    if {$nearest_distance < 0 || $gap < $nearest_distance} {
        set nearest_index $index
        set nearest_distance $gap
    }
}
set apb_chain [expr {min($chain_count - 1, int($nearest_index / (double([llength $flops]) / $chain_count)))}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# serpentine in bands of rows over points {x y item}
proc snake {points band upward} {
    set rows [dict create]
    foreach point $points {
        lassign $point x y item
        dict lappend rows [expr {int($y / $band)}] [list $x $item]
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# neighbours in a chain share a leaf of the clock tree wherever they can, because a hop between
# leaves carries their skew into the shift path's hold check
set flop_band [expr {4.32 * $dbu}]
set leaf_band [expr {8.64 * $dbu}]
proc leaf_order {insts upward} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set points {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [centre $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
    }
    set order {}
    foreach leaf [snake $points $::leaf_band $upward] {
        set members [lmap inst [dict get $leaves $leaf] {list {*}[centre $inst] $inst}]
        lappend order {*}[snake $members $::flop_band $upward]
    }
    return $order
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quota [lindex $lengths $chain]
    if {$chain == $apb_chain} {
        set quota [expr {$quota - [llength $apb_flops]}]
    }
    set order [lrange $flops $start [expr {$start + $quota - 1}]]
    incr start $quota
    if {$chain == $apb_chain} {
        set order [concat [leaf_order $apb_flops 0] [list lockup] $order]
    }
    lappend chains $order
}

# no chain may end on a synchronizer's first stage, which would leave its output on a port path
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    while {[string match *first_stage* [[lindex $order end] getName]]} {
        set moved [lindex $order end]
        set order [linsert [lreplace $order end end] end-16 $moved]
    }
    lset chains $chain $order
}

# the net that drives an element's scan data, and the net it drives
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

lassign $tie_low tie_master tie_pin
[$block findNet scan_tie_low] setDoNotTouch 0
set listing {}
lappend listing "# chain position instance master clock, from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # scan_in: the port's own buffer, or a new one where the netlist left the port unloaded
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_in_port_$chain]
        $port connect $port_net
    }
    set net "NULL"
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
    if {$net eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_in_buffer_$chain]
        set net [odb::dbNet_create $block scan_in_buffered_$chain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [expr {[$pin_box xMin] - [$pin_box xMin] % round(0.054 * $dbu)}] [expr {[[$block getCoreArea] yMin]}]
        $buffer setPlacementStatus PLACED
    }
    set order [lindex $chains $chain]
    set position 0
    set previous "NULL"
    foreach element $order {
        if {$element eq "lockup"} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            lassign [centre $previous] x y
            $latch setLocation [expr {$x - $x % round(0.054 * $dbu)}] [expr {$y - $y % round(0.27 * $dbu)}]
            $latch setPlacementStatus PLACED
            set net [output_net $latch Q]
            lappend listing "chain $chain $position [$latch getName] DLLx1_ASAP7_75t_L pclk"
            set previous $latch
        } else {
            set iterm [$element findITerm SI]
            $iterm disconnect
            $iterm connect $net
            set net [output_net $element QN]
            lappend listing "chain $chain $position [$element getName] [[$element getMaster] getName] [dict get $root_of [$element getName]]"
            set previous $element
        }
        incr position
    }

    # scan_out: synthesis left the port on a shared tie net, so it gets a buffer of its own
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
            }
        }
        $out_port disconnect
        # the tie net may still carry the port's name, which the netlist would write as a second driver
        if {[$tie_net getName] eq [$out_port getName]} {
            $tie_net rename scan_tie_zero_$chain
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $out_port connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - [$pin_box xMin] % round(0.054 * $dbu)}] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED
}

# tie cells and the placeholder net with nothing left to drive
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm $tie_pin]
    if {$output eq "NULL"} {
        set output [$inst findITerm [expr {$tie_pin eq "L" ? "H" : "L"}]]
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
if {[$block findNet scan_tie_low] ne "NULL"} {
    error "scan inputs are still tied low: [llength [[$block findNet scan_tie_low] getITerms]] pins"
}

global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $listing "\n"]
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    puts [format "scan_stitch: chain %d, %d flops, first %s, last %s" $chain [llength [lsearch -all -not -exact $order lockup]] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "scan_stitch: pclk flops on chain $apb_chain ahead of its lockup latch"

write_db $build_dir/stitch.odb
write_verilog -remove_cells [list $tap_cell] $build_dir/stitch.v
