set build [expr {[info exists ::env(ADDED_BUILD)] ? $::env(ADDED_BUILD) : "build/delta_scheduler"}]
set stages {place cts stitch repair_func repair grt route eco final}
set report [expr {[info exists ::env(ADDED_REPORT)] ? $::env(ADDED_REPORT) : ""}]

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

proc is_standard {master} {
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# cell names and masters of each stage; the last database stays open for its connectivity
set first_stage [dict create]
set place_masters [dict create]
set previous {}
foreach stage $stages {
    set path $build/$stage.odb
    if {![file readable $path]} {
        error "added_cells: cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set names [dict create]
    set placed 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_standard $master]} continue
        set name [$inst getName]
        dict set names $name [$master getName]
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
        if {[$inst isPlaced]} {
            incr placed
        } else {
            incr unplaced
        }
    }
    set removed 0
    dict for {name master} $previous {
        if {![dict exists $names $name]} {
            incr removed
        }
    }
    say [format "stage %-12s %6d cells, %6d placed, %d unplaced, %d removed since the stage before" $stage [dict size $names] $placed $unplaced $removed]
    if {$stage eq "place"} {
        set place_masters $names
        set place_count $placed
    }
    set previous $names
    if {$stage ne [lindex $stages end]} {
        odb::dbDatabase_destroy $db
    }
}
set final_masters $previous

# added, removed and resized against placement
set added {}
dict for {name master} $final_masters {
    if {![dict exists $place_masters $name]} {
        lappend added $name
    }
}
set resized 0
set removed 0
dict for {name master} $place_masters {
    if {![dict exists $final_masters $name]} {
        incr removed
    } elseif {[dict get $final_masters $name] ne $master} {
        incr resized
    }
}
say ""
say "placed cells in place.odb as check_targets counts them (taps, fill, decap and macros left out): $place_count"
say "cells in final.odb: [dict size $final_masters], added [llength $added], removed $removed, resized in place $resized (not counted as added)"

# a hold buffer is judged by the timing points that its cones reach, forward to the endpoints and back to the
# startpoints, through combinational cells only; a cone stops after cone_limit pins
set cone_limit 2000
set cut_cones 0
proc is_sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}]
}
proc cone_points {inst direction} {
    set points {}
    set seen [dict create]
    set pending [list $inst]
    set visited 0
    while {[llength $pending] && $visited < $::cone_limit} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend points [list port [$bterm getName] ""]
            }
            foreach other [$net getITerms] {
                if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                incr visited
                set other_inst [$other getInst]
                set master [$other_inst getMaster]
                if {[is_sequential $master]} {
                    lappend points [list [expr {[$master isBlock] ? "macro" : [string match ICG* [$master getName]] ? "gate" : "flop"}] \
                        [$other_inst getName] [[$other getMTerm] getName]]
                } else {
                    lappend pending $other_inst
                }
            }
        }
    }
    if {[llength $pending]} {
        incr ::cut_cones
    }
    return $points
}

proc hold_class {inst} {
    set ends [cone_points $inst forward]
    set starts [cone_points $inst backward]
    set start_kinds [lsort -unique [lmap point $starts {lindex $point 0}]]
    set start_ports [lsort -unique [lmap point $starts {expr {[lindex $point 0] eq "port" ? [port_family [lindex $point 1]] : [continue]}}]]
    set classes {}
    foreach point $ends {
        lassign $point kind name pin
        switch $kind {
            macro { lappend classes "1 [regsub {_in(\[\d+\])?$} $pin {}] pins of [[[$::block findInst $name] getMaster] getName]" }
            port { lappend classes "4 register to [port_family $name] port" }
            gate { lappend classes "5 clock gate enable" }
            flop {
                if {$pin eq "SI"} {
                    lappend classes [expr {"flop" in $start_kinds ? "2 scan hop between flops" : "2 scan input port to its first flop"}]
                } elseif {$pin eq "SE"} {
                    lappend classes "2 scan enable"
                } elseif {[llength $start_ports]} {
                    lappend classes "3 [join $start_ports {, }] port to its register"
                } else {
                    set flop [string map {"\\" ""} $name]
                    if {[regexp {^(egress|ingress|apb)\d*_([a-z]+)} $flop -> side field] && ![string match *.* $flop]} {
                        lappend classes "4 ${side}_$field port register, from the core"
                    } elseif {![string match *.* $flop]} {
                        lappend classes "6 flop $pin at the top, from [join $start_kinds { and }]"
                    } else {
                        lappend classes "6 flop $pin in [regsub {\[\d+\]$} [lindex [split $flop .] 0] {}], from [join $start_kinds { and }]"
                    }
                }
            }
        }
    }
    if {![llength $classes]} {
        return "7 no endpoint within the cone limit"
    }
    # a buffer shared by several ends takes the first class in this order
    return [lindex [lsort $classes] 0]
}
proc port_family {port} {
    return [regsub -all {\d+} [regsub -all {\[\d+\]} $port {}] {}]
}

# causes by name and stage, as the stages name their cells
set rules {
    cts      {clkbuf_own_*}   "clock tree: leaf buffer of a flop on a branch net"
    cts      {clkbuf_macro_*} "clock tree: leaf buffer of a macro"
    cts      {clkbuf_*_far}   "clock tree: copy of a leaf buffer across a macro column"
    cts      {clkbuf_*}       "clock tree: buffers of the tree builder"
    cts      {clkload*}       "clock tree: dummy loads of the tree builder"
    cts      {delaybuf_*}     "clock tree: delay buffers of the tree builder"
    cts      {pclk_delay_*}   "clock tree: pclk root delay"
    stitch   {scan_in_buffer_*}  "scan stitching: input and output buffers"
    stitch   {scan_out_buffer_*} "scan stitching: input and output buffers"
    stitch   {scan_lockup_*}  "scan stitching: lockup latch"
    stitch   {wire*}          "scan stitching: long-wire repair"
    repair_func {hold*}       "hold repair, placement, func constraints"
    repair   {hold*}          "hold repair, placement, shift constraints"
    grt      {hold*}          "hold repair, global route"
    grt      {wire*}          "repair at global route: long wires"
    grt      {load_slew*}     "repair at global route: slew at a branch"
    grt      {max_cap*}       "repair at global route: load capacitance"
    grt      {fanout*}        "repair at global route: fanout"
    grt      {rebuffer*}      "setup repair at global route: rebuffering"
    grt      {split*}         "setup repair at global route: load split"
    grt      {clone*}         "setup repair at global route: gate clone"
    repair_func {wire* load_slew* max_cap* fanout*} "repair at placement: slew, load and long wires"
    repair_func {rebuffer* split* clone*} "setup repair at placement"
}
set causes [dict create]
set hold_groups [dict create]
set hold_stage_groups [dict create]
set unknown {}
foreach name $added {
    set stage [dict get $first_stage $name]
    set cause ""
    foreach {rule_stage patterns text} $rules {
        if {$rule_stage ne $stage} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set cause $text
                break
            }
        }
        if {$cause ne ""} break
    }
    if {$cause eq ""} {
        lappend unknown "$name ($stage, [dict get $final_masters $name])"
        continue
    }
    dict incr causes $cause
    if {[string match hold* $name]} {
        set group [hold_class [$block findInst $name]]
        dict incr hold_groups $group
        dict incr hold_stage_groups "$stage\t$group"
    }
}
if {[llength $unknown]} {
    error "added_cells: [llength $unknown] added cells match no cause, first [lrange $unknown 0 4]"
}

say ""
say "added cells by cause"
set total 0
foreach cause [lsort [dict keys $causes]] {
    say [format "  %7d  %s" [dict get $causes $cause] $cause]
    incr total [dict get $causes $cause]
}
say [format "  %7d  total" $total]
if {$total != [llength $added]} {
    error "added_cells: causes hold $total cells, not [llength $added]"
}

say ""
say "hold buffers by the timing points that their cones reach"
set hold_total 0
foreach group [lsort [dict keys $hold_groups]] {
    set by_stage {}
    foreach stage {repair_func repair grt} {
        set key "$stage\t$group"
        lappend by_stage [expr {[dict exists $hold_stage_groups $key] ? [dict get $hold_stage_groups $key] : 0}]
    }
    say [format "  %7d  %-52s placement func %d, placement shift %d, global route %d" [dict get $hold_groups $group] [string range $group 2 end] {*}$by_stage]
    incr hold_total [dict get $hold_groups $group]
}
say [format "  %7d  total" $hold_total]
say "cones cut at $cone_limit pins: $cut_cones"

if {$report ne ""} {
    set channel [open $report w]
    puts $channel "# written by scripts/added_cells.tcl from $build"
    puts $channel [join $lines "\n"]
    close $channel
}
