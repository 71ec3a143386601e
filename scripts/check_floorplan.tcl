source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}
set layout $::env(CHECK_LAYOUT)
set start [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : ""}]
set chains_expected [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) eq "1"}]

set failures 0
proc item {ok name detail} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    return [expr {$a0 < $b2 && $a2 > $b0 && $a1 < $b3 && $a3 > $b1}]
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc cell_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [expr {($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]
}

# derived stack
set lef_layers {}
set channel [open $tech_lef r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
        lappend lef_layers $layer
    }
}
close $channel
set above [lrange $lef_layers [expr {[lsearch -exact $lef_layers M7] + 1}] end]
item [expr {[lindex $lef_layers end] eq "M7" && ![llength $above]}] tech_lef_layers "top layer of the derived LEF is [lindex $lef_layers end][expr {[llength $above] ? ", above M7: [join $above { }]" : ""}]"
item [expr {$max_layer eq "M7"}] settings_top_layer "max routing layer in the settings is $max_layer"

# layout
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [$die xMax]
set die_top [$die yMax]

set db_above {}
set seen 0
foreach layer [$tech getLayers] {
    if {$seen && [$layer getType] in {ROUTING CUT}} {
        lappend db_above [$layer getName]
    }
    if {[$layer getName] eq "M7"} {
        set seen 1
    }
}
item [expr {$seen && ![llength $db_above]}] layout_layers "layout technology [expr {[llength $db_above] ? "has [join $db_above { }] above M7" : "ends at M7"}]"

# outline
if {$start ne "" && [file exists $start]} {
    set placed_utilization [cell_area $block]
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start
    set utilization [cell_area [[$start_db getChip] getBlock]]
    set source "floorplan database"
} else {
    set utilization [cell_area $block]
    set placed_utilization $utilization
    set source "this layout, no floorplan database given"
}
# after the RTL freeze the starting utilization is the freeze netlist's, which
# sized the frozen core; a later netlist keeps that core and its own
# utilization is reported
if {[info exists frozen_core_width]} {
    set frozen [expr {abs([um [$core dx]] - $frozen_core_width) < 0.001 && abs([um [$core dy]] - $frozen_core_height) < 0.001}]
    item $frozen utilization [format "core %.3f x %.3f um, the frozen %.3f x %.3f um sized at %.0f%% of the freeze netlist; this netlist %.1f%% at floorplan (%s), placed %.1f%%" [um [$core dx]] [um [$core dy]] $frozen_core_width $frozen_core_height [expr {100 * $target_utilization}] [expr {100 * $utilization}] $source [expr {100 * $placed_utilization}]]
} else {
    item [expr {abs($utilization - $target_utilization) <= 0.02}] utilization [format "%.1f%% at floorplan (%s), target %.0f%%, placed %.1f%%" [expr {100 * $utilization}] $source [expr {100 * $target_utilization}] [expr {100 * $placed_utilization}]]
}
lassign $aspect_limits aspect_low aspect_high
set aspect [expr {double([$core dx]) / [$core dy]}]
item [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] aspect [format "core %.3f x %.3f um, aspect %.3f, limits %s" [um [$core dx]] [um [$core dy]] $aspect $aspect_limits]

# keep-out
set size [expr {round($keepout_size * $dbu)}]
set keepout [list [expr {$die_right - $size}] [$die yMin] $die_right [expr {[$die yMin] + $size}]]
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
item [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances in the [format %.0f $keepout_size] um corner[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] { }]" : ""}]"
set missing {}
foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend missing $layer
    }
}
item [expr {![llength $missing]}] keepout_obstructions [expr {[llength $missing] ? "no obstruction over the corner on [join $missing { }]" : "obstructions over the corner on [join $keepout_layers { }]"}]
set blocked 0
foreach blockage [$block getBlockages] {
    if {[box_list [$blockage getBBox]] eq $keepout || ([[$blockage getBBox] xMin] <= [lindex $keepout 0] && [[$blockage getBBox] yMax] >= [lindex $keepout 3] && [[$blockage getBBox] xMax] >= $die_right && [[$blockage getBBox] yMin] <= [$die yMin])} {
        set blocked 1
    }
}
item $blocked keepout_blockage [expr {$blocked ? "placement blockage over the corner" : "no placement blockage over the corner"}]

# pin sides
proc pin_side {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set distances [list west [expr {[$box xMin] - [$::die xMin]}] east [expr {$::die_right - [$box xMax]}] \
                south [expr {[$box yMin] - [$::die yMin]}] north [expr {$::die_top - [$box yMax]}]]
            lappend sides [lindex [lsort -integer -stride 2 -index 1 $distances] 0] [box_list $box]
        }
    }
    return $sides
}
set wanted {
    {^ingress\d_} west
    {^egress\d_} east
    {^(apb_|bucket_empty_|clk$|pclk$|rst_n$|presetn$)} north
    {^scan_} south
}
set wrong {}
set in_keepout {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $wanted {
        if {[regexp $pattern $name]} {
            set side $edge
        }
    }
    set shapes [pin_side $bterm]
    if {![llength $shapes]} {
        lappend unplaced $name
        continue
    }
    incr counted
    foreach {edge box} $shapes {
        if {$side eq "" || $edge ne $side} {
            lappend wrong "$name ($edge)"
        }
        if {[overlaps $box $keepout] || ($side eq "east" && [lindex $box 1] < [lindex $keepout 3]) || ($side eq "south" && [lindex $box 2] > [lindex $keepout 0])} {
            lappend in_keepout $name
        }
    }
}
item [expr {![llength $wrong] && ![llength $unplaced] && $counted}] pin_sides "$counted ports[expr {[llength $wrong] ? ", on the wrong edge: [join [lrange $wrong 0 7] { }]" : ""}][expr {[llength $unplaced] ? ", unplaced: [join [lrange $unplaced 0 7] { }]" : ""}]"
item [expr {![llength $in_keepout]}] pins_clear_of_keepout [expr {[llength $in_keepout] ? "beside or in the keep-out: [join [lrange [lsort -unique $in_keepout] 0 7] { }]" : "egress pins above it, scan pins west of it"}]

# macros
set ranges [band_ranges [um [$core xMin]] [um [$core dx]]]
set by_master {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend by_master [[$inst getMaster] getName] [$inst getName]
    }
}
set turned {}
set misplaced {}
set checked 0
foreach {column master banks facing} $macro_columns {
    set names [expr {[dict exists $by_master $master] ? [lsort -dictionary [dict get $by_master $master]] : {}}]
    lassign [dict get $ranges $column] left right
    foreach bank $banks {
        set name [lindex $names $bank]
        if {$name eq ""} {
            lappend misplaced "$master bank $bank missing"
            continue
        }
        set inst [$block findInst $name]
        incr checked
        set edge [instance_pin_edge $inst]
        if {$edge ne $facing} {
            lappend turned "$name ([$inst getOrient], pins $edge, $facing wanted)"
        }
        set box [$inst getBBox]
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$centre < $left || $centre > $right} {
            lappend misplaced [format "%s at x %.1f, %s spans %.1f to %.1f" $name $centre $column $left $right]
        }
    }
}
item [expr {![llength $turned] && $checked}] macro_orientation "$checked macros[expr {[llength $turned] ? ", turned away from their channel: [join $turned {; }]" : ", each pin edge faces its channel"}]"
item [expr {![llength $misplaced] && $checked}] macro_columns [expr {[llength $misplaced] ? [join $misplaced {; }] : "every bank in its column"}]

# scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
item [expr {![llength $plain] && [llength $scan_flops]}] scan_flops "[llength $scan_flops] SDFH flops[expr {[llength $plain] ? ", not swapped: [join [lrange $plain 0 4] { }]" : ""}]"
set enable [$block findBTerm scan_en]
set enable_net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]

# the net's source, back through buffers
proc buffered_source {net} {
    for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set off {}
foreach inst $scan_flops {
    set net [buffered_source [[$inst findITerm SE] getNet]]
    if {$net eq "NULL" || $net ne $enable_net} {
        lappend off [$inst getName]
    }
}
item [expr {![llength $off] && $enable_net ne "NULL"}] scan_enable "[expr {[llength $scan_flops] - [llength $off]}] of [llength $scan_flops] SE pins on scan_en"

# chains: scan_in[n] to scan_out[n] through SI and QN, buffers and latches. repair hangs buffers on
# the functional loads of a QN too, so each step searches the buffer tree for the next SI or the port.
# hold repair put nine buffers in a row on one scan hop of run W5, so the search goes 16 deep
proc next_stage {net out_net depth} {
    if {$net eq $out_net} {
        return [list port ""]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [[$inst findITerm QN] getNet]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|DLL|DHL)} [[$inst getMaster] getName]]} continue
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set found [next_stage [$candidate getNet] $out_net [expr {$depth - 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set found [next_stage $net $out_net 16]
        if {![llength $found]} break
        lassign $found kind net
        if {$kind eq "port"} {
            set ended 1
            break
        }
        incr length
    }
    if {$ended && $length} {
        lappend lengths $length
    } else {
        lappend broken $chain
    }
}
if {[llength $broken]} {
    if {$chains_expected} {
        item 0 scan_chains "not stitched yet: chains [join $broken { }] do not reach their scan_out"
    } else {
        puts [format "%s %-22s %s" INFO scan_chains "not stitched yet, not expected at this stage"]
    }
} else {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
    item [expr {$spread <= 0.05}] scan_chains [format "8 chains of %s flops, %.1f%% from the mean at most" [join $lengths /] [expr {100 * $spread}]]
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
