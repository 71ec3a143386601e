proc flow_constraints {} {
    uplevel #0 {read_sdc $root/constraints/func.sdc}
    # scan_en is left free, so that repair sees the shift paths. its own setup belongs to the 10 ns
    # shift clock, not to clk, and sign-off holds it constant in both modes
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# setup and hold by clock and corner, cells and utilization, worst paths, picture
proc stage_report {stage} {
    set block [ord::get_db_block]
    set lines {}
    foreach corner_name [sta::scenes] {
        foreach clock [lmap clock [all_clocks] {get_name $clock}] {
            foreach side {max min} {
                set worst [find_timing_paths -scenes $corner_name -path_delay $side -path_group $clock -group_path_count 1]
                set wns [expr {[llength $worst] ? [format %.1f [get_property $worst slack]] : "none"}]
                set failing [find_timing_paths -scenes $corner_name -path_delay $side -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path_end $failing {
                    set total [expr {$total + [get_property $path_end slack]}]
                }
                lappend lines [format "%-3s %-5s %-5s WNS %9s ps  TNS %10.1f ps  %d failing endpoints" $corner_name $clock \
                    [expr {$side eq "max" ? "setup" : "hold"}] $wns $total [llength $failing]]
            }
        }
    }

    set counts [dict create]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            dict incr counts macro
            continue
        }
        if {[regexp {^TAPCELL} $name]} {
            set tap_area [expr {$tap_area + $area}]
            dict incr counts tap
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            dict incr counts fill
            continue
        }
        set kind [expr {[regexp {^(BUF|HB)} $name] ? "buffer" : [regexp {^TIE} $name] ? "tie" :
            [regexp {^(SDF|DFF|DLL|DHL)} $name] ? "sequential" : [regexp {^ICG} $name] ? "gate" : "logic"}]
        dict incr counts $kind
        dict incr counts cells
        regexp {_ASAP7_75t_(\w+)$} $name -> vt
        dict incr counts vt_$vt
        set cell_area [expr {$cell_area + $area}]
    }
    foreach kind {cells logic sequential buffer tie gate tap fill macro vt_L vt_SL vt_R} {
        if {![dict exists $counts $kind]} {
            dict set counts $kind 0
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cells [dict get $counts cells]
    lappend lines "" \
        [format "cells %d (logic %d, sequential %d, clock gates %d, buffers %d, ties %d); taps %d, fill and decap %d, macros %d" $cells \
            {*}[lmap kind {logic sequential gate buffer tie tap fill macro} {dict get $counts $kind}]] \
        [format "threshold mix: LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" {*}[lmap vt {L SL R} {expr {100.0 * [dict get $counts vt_$vt] / $cells}}]] \
        [format "utilization %.1f%% (cells, taps and macros over the core), cell area %.1f um2, core %.1f um2" \
            [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] $cell_area $core_area]

    set channel [open $::build_dir/${stage}_report.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $::build_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $::build_dir/${stage}_paths.txt

    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -resolution [expr {[um [[$block getDieArea] dx]] / 1400.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::build_dir/${stage}.png
}
