set layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) ne "" ? $::env(CHECK_LAYOUT) : "build/delta_scheduler/final.odb"}]
# the plan's count as corrected for release 1.2; the requirement asks for about 52,000
set planned_cells 65600
set cell_tolerance 0.10
set slvt_limit 0.32

set failures 0
proc item {ok name detail} {
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc finish {} {
    puts "check_targets [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}
proc first {items} {
    return [join [lrange $items 0 3] " "][expr {[llength $items] > 4 ? " and [expr {[llength $items] - 4}] more" : ""}]
}

if {![file readable $layout] || [catch {read_db $layout} message]} {
    item 0 layout "cannot read $layout[expr {[info exists message] ? ": $message" : ""}]"
    finish
}
set block [ord::get_db_block]
item 1 layout "$layout, [llength [$block getInsts]] instances"

# standard cells without taps, fill and decap
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[$inst isPlaced]} {
        lappend cells $inst
    } else {
        incr unplaced
    }
}

# size
set count [llength $cells]
set low [expr {round($planned_cells * (1 - $cell_tolerance))}]
set high [expr {round($planned_cells * (1 + $cell_tolerance))}]
# the plan counts its cells as placed, before the clock tree and hold repair, so a later database only reports them
if {![info exists ::env(CHECK_COUNT)] || $::env(CHECK_COUNT)} {
    item [expr {$count >= $low && $count <= $high && !$unplaced}] cell_count "$count placed cells, $unplaced unplaced, plan $planned_cells, range $low to $high"
} else {
    item [expr {!$unplaced}] cell_count "$count cells, $unplaced unplaced; the plan's count is judged on the placement database"
}

# vt mix
set flavors {L 0 SL 0 R 0}
set unknown {}
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
    } else {
        lappend unknown [[$inst getMaster] getName]
    }
}
set shares {}
foreach {flavor name} {L LVT SL SLVT R RVT} {
    lappend shares [format "%s %.1f%%" $name [expr {$count ? 100.0 * [dict get $flavors $flavor] / $count : 0}]]
}
set slvt [expr {$count ? double([dict get $flavors SL]) / $count : 1.0}]
item [expr {$count && $slvt <= $slvt_limit && ![llength $unknown]}] vt_mix "[join $shares {, }], SLVT limit [expr {round(100 * $slvt_limit)}]%[expr {[llength $unknown] ? ", unknown flavour: [first [lsort -unique $unknown]]" : ""}]"

# clock gating: flops reached from each gate output through buffers, inverters and further gates
proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc gated_flops {gate} {
    set flops {}
    set nets [list [output_net $gate]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $flops
}
set gates {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[is_flop $master]} {
        incr flop_count
    }
}
set gated {}
set idle {}
foreach gate $gates {
    set flops [gated_flops $gate]
    if {![llength $flops]} {
        lappend idle [$gate getName]
    }
    foreach flop $flops {
        dict set gated $flop 1
    }
}
set gated_count [dict size $gated]
item [expr {[llength $gates] > 0}] clock_gates "[llength $gates] ICG cells"
item [expr {$gated_count > 0}] gated_flops [format "%d of %d flops behind a clock gate, %.1f%%" $gated_count $flop_count [expr {$flop_count ? 100.0 * $gated_count / $flop_count : 0}]]
item [expr {[llength $gates] && ![llength $idle]}] gates_drive_flops [expr {[llength $idle] ? "[llength $idle] gates drive no flop: [first $idle]" : "every gate drives a flop"}]

finish
