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

# one strip of the die for each chain, west to east, as the scan pins run on the south edge.
# strips follow whole leaves of the clock tree, so only the leaves on a strip's edge are split
set leaf_x [dict create]
set leaf_members [dict create]
foreach inst $flops {
    dict lappend leaf_members [[$inst findITerm CLK] getNet] $inst
}
dict for {leaf members} $leaf_members {
    set x 0.0
    foreach inst $members {
        set x [expr {$x + [lindex [centre $inst] 0]}]
    }
    dict set leaf_x $leaf [expr {$x / [llength $members]}]
}
set flops [lsort -command {apply {{a b} {
    set leaf_a [[$a findITerm CLK] getNet]
    set leaf_b [[$b findITerm CLK] getNet]
    set order [expr {[dict get $::leaf_x $leaf_a] < [dict get $::leaf_x $leaf_b] ? -1 : [dict get $::leaf_x $leaf_a] > [dict get $::leaf_x $leaf_b] ? 1 : 0}]
    # by name, since the handles' strings hold addresses that change from one session to the next
    if {$order == 0} {
        set order [string compare [$leaf_a getName] [$leaf_b getName]]
    }
    if {$order == 0} {
        set order [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
    }
    return $order
}}} $flops]
set apb_x 0
foreach inst $apb_flops {
    set apb_x [expr {$apb_x + [lindex [centre $inst] 0]}]
}
set apb_x [expr {$apb_x / max(1, [llength $apb_flops])}]
set apb_chain 0
set share [expr {double([llength $flops]) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set edge [lindex $flops [expr {min([llength $flops] - 1, int(($chain + 1) * $share))}]]
    if {[dict get $leaf_x [[$edge findITerm CLK] getNet]] >= $apb_x} {
        set apb_chain $chain
        break
    }
}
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
    set strip [lrange $flops $start [expr {$start + $quota - 1}]]
    incr start $quota
    set west {}
    set east {}
    foreach inst $strip {
        if {[llength $west] < [llength $strip] / 2 || [[$inst findITerm CLK] getNet] eq [[[lindex $west end] findITerm CLK] getNet]} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    set order [concat [leaf_order $west 1] [leaf_order $east 0]]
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
