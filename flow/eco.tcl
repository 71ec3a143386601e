source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl
set eco_mode $::env(ECO_MODE)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $eco_input
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $root/constraints/$eco_mode.sdc

# the routed wires, as extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_$eco_mode.spef
foreach repair_corner $repair_corners {
    read_spef -corner $repair_corner $build_dir/eco_$eco_mode.spef
}

# a driver whose load pins reach 90% of the slew limit on the routed wires swaps to the faster threshold
# of the same footprint: three pins behind one OR3x1 read 323.4 ps against 320 at sign-off in run S2,
# after global-route repair had kept 10%. functional mode only, as the limits do not depend on the mode
set eco_slew_share 0.9
set slew_swapped {}
if {$eco_mode eq "func"} {
    set limit_report $build_dir/eco_slew_limits.rpt
    report_check_types -max_slew > $limit_report
    set limits {}
    set channel [open $limit_report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $line -> limit]} {
            lappend limits $limit
        }
    }
    close $channel
    if {[llength $limits] != 1} {
        error "eco: the slew report names [llength $limits] limits, not one: $limit_report"
    }
    set slew_limit [lindex $limits 0]
    set_max_transition [expr {$eco_slew_share * $slew_limit}] [current_design]
    report_check_types -max_slew -violators > $build_dir/eco_slew_violators.rpt
    set channel [open $build_dir/eco_slew_violators.rpt r]
    set near {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
            lappend near $pin_name
        }
    }
    close $channel
    set slew_candidates [dict create]
    # macro input pins are left alone: a faster driver would eat into their hold
    set macro_pins 0
    foreach pin_name $near {
        if {[string first / $pin_name] < 0} {
            set bterm [$block findBTerm $pin_name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
            }
            set net "NULL"
            if {$pin ne ""} {
                set load [sta::sta_to_db_pin $pin]
                if {[[[$load getInst] getMaster] isBlock]} {
                    incr macro_pins
                    continue
                }
                set net [$load getNet]
            }
        }
        if {$net eq "NULL"} {
            error "eco: the slew report names $pin_name, which is neither a pin nor a port on a net"
        }
        if {[$net getSigType] eq "CLOCK"} continue
        set inst "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {[regexp {^(DLL|ICG|TIE)} $name]} continue
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} continue
        set faster [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
        dict set slew_candidates [$inst getName] [list $inst $faster]
    }
    dict for {name candidate} $slew_candidates {
        lassign $candidate inst faster
        lappend slew_swapped "$name [[$inst getMaster] getName] [$faster getName]"
        $inst swapMaster $faster
    }
    puts [format "eco: %d load pins over %.0f%% of the %s ps slew limit (%d of them on macros), %d drivers swapped faster" \
        [llength $near] [expr {100 * $eco_slew_share}] $slew_limit $macro_pins [llength $slew_swapped]]
    report_check_types -max_slew -violators
}
# the hold swaps below leave these drivers alone
set slew_drivers [lmap swap $slew_swapped {lindex $swap 0}]

# hold is mended by swapping cells on the failing paths to a slower threshold of the same footprint,
# so that no cell moves and no wire changes. the margin is the 10 ps that sign-off must show, kept
# for flat timing at the top, plus the difference between this extraction and sign-off's own, 6.2 ps
# on the worst hold path of the first routed run
set eco_hold_margin 16
set eco_setup_margin 10
# a launching scan flop is swapped only with more setup slack, because every path from it slows. scan
# hops between leaves with no cell between the flops kept 3.8 ps of hold at FF after routing (run W1)
set eco_flop_setup_margin 30
set swapped {}
for {set round 0} {$round < 4} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set failing [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
    puts [format "eco: %s round %d, %d hold endpoints under %s ps, worst %.1f ps" $eco_mode $round [llength $failing] $eco_hold_margin $worst]
    if {![llength $failing]} break
    # the pins are read off every path first, because a later timing query frees the path ends
    set pins {}
    foreach path_end $failing {
        foreach point [get_property $path_end points] {
            lappend pins [get_property $point pin]
        }
    }
    set candidates [dict create]
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DLL|ICG|TIE)} $name] || [$inst getName] in $slew_drivers} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavor]} continue
        set slower [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} continue
        set margin [expr {[string match SDF* $name] ? $eco_flop_setup_margin : $eco_setup_margin}]
        if {[get_property $pin slack_max] < $margin} continue
        dict set candidates [$inst getName] [list $inst $slower]
    }
    set round_swaps 0
    dict for {name candidate} $candidates {
        lassign $candidate inst slower
        lappend swapped "$name [[$inst getMaster] getName] [$slower getName]"
        $inst swapMaster $slower
        incr round_swaps
    }
    if {!$round_swaps} break
}
# setup under 40 ps at SS is mended by swapping cells on those paths to the faster threshold, where
# the cell's own hold slack keeps the hold margin and 6 ps more for the faster cell. the hold repair
# put a 51 ps buffer on a clock-gate enable path, which kept 14.6 ps of setup (run W2)
set eco_setup_target 40
set eco_hold_keep [expr {$eco_hold_margin + 6}]
set setup_swapped {}
if {$eco_mode eq "func"} {
    for {set round 0} {$round < 4} {incr round} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set failing [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_target]
        puts [format "eco: setup round %d, %d endpoints under %s ps, worst %.1f ps" $round [llength $failing] $eco_setup_target $worst]
        if {![llength $failing]} break
        set pins {}
        foreach path_end $failing {
            foreach point [get_property $path_end points] {
                lappend pins [get_property $point pin]
            }
        }
        set candidates [dict create]
        foreach pin $pins {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set name [[$inst getMaster] getName]
            if {[regexp {^(DLL|ICG|TIE)} $name] || [[$inst getMaster] isBlock]} continue
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} continue
            set faster [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]]
            if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
            if {[get_property $pin slack_min] < $eco_hold_keep} continue
            dict set candidates [$inst getName] [list $inst $faster]
        }
        if {![dict size $candidates]} break
        dict for {name candidate} $candidates {
            lassign $candidate inst faster
            lappend setup_swapped "$name [[$inst getMaster] getName] [$faster getName]"
            $inst swapMaster $faster
        }
    }
}

set swapped [concat $slew_swapped $swapped $setup_swapped]
puts "eco: $eco_mode swapped [llength $swapped] cells"
foreach swap $swapped {
    puts "eco: swap $swap"
}

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %s after the swaps, setup %.1f ps, hold %.1f ps" $eco_mode $setup_worst $hold_worst]

# extraction drops the router's patches from this session's database, so the swaps go onto a fresh copy
set channel [open $build_dir/eco_$eco_mode.swaps w]
puts $channel [join $swapped "\n"]
close $channel
exec $::env(OPENROAD) -exit -no_init $root/flow/eco_apply.tcl >@ stdout 2>@ stderr
