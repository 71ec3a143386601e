source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $build_dir/scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set failures {}

# constraints, failing on any name that matches nothing
utl::teeStringBegin
read_sdc $root/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set_dont_use $dont_use

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# macros legal: fixed, inside the core, on the grid, in an orientation the abstract allows, apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set keepout [list [expr {[[$block getDieArea] xMax] - round($keepout_size * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]]
set placed_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {lappend allowed MX}
    if {[$master getSymmetryY]} {lappend allowed MY}
    if {[$master getSymmetryX] && [$master getSymmetryY]} {lappend allowed R180}
    if {[$master getSymmetryR90]} {lappend allowed R90 R270 MXR90 MYR90}
    if {$orientation ni $allowed} {
        lappend failures "macro $name is $orientation, its abstract allows [join $allowed {, }]"
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $placed_macros {
        lassign $other other_name other_box
        lassign $other_box left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lassign $keepout left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        lappend failures "macro $name lies in the keep-out"
    }
    lappend placed_macros [list $name $corners]
}

# every supply pin on its grid
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/place_$net.rpt} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts stderr [join [lrange $failures 0 49] "\n"]
    puts stderr "place: [llength $failures] faults before placement"
    exit 1
}

# the scan enable is left free here, so that repair buffers its net and the shift paths are timed.
# sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# global placement
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical and timing repair
unset_dont_use $repair_allowed
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/place.odb

# timing at the slow corner with ideal clocks
set lines {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach side {max min} {
        # each search frees the path ends of the one before, so read them at once
        set worst [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property $worst slack]] : "none"}]
        set failing [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path_end $failing {
            set total [expr {$total + [get_property $path_end slack]}]
        }
        lappend lines [format "%-5s %-5s WNS %9s ps  TNS %10.1f ps  %d failing endpoints" $clock [expr {$side eq "max" ? "setup" : "hold"}] $wns $total [llength $failing]]
    }
}

# a unit is the first level of a cell's path, and cells named by synthesis or repair belong to none
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[string first . $name] > 0} {
        return [lindex [split $name .] 0]
    }
    return [expr {[regexp {^(_\d+_|(place|rebuffer|split|input|output|wire|fanout|max_cap|clone|load_slew)\d+)$} $name] ? "" : "top"}]
}
lappend lines "" [format "%-4s %9s  %-5s %-44s %-44s %s" rank slack clock startpoint endpoint units]
set rank 0
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $worst_path_count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$worst_path_count - 1}]] {
    set units {}
    foreach point [get_property $path_end points] {
        set unit [unit_of [get_name [[get_property $point pin] instance]]]
        if {$unit ne "" && $unit ni $units} {
            lappend units $unit
        }
    }
    lappend lines [format "%-4d %9.1f  %-5s %-44s %-44s %s" [incr rank] [get_property $path_end slack] \
        [get_name [get_property $path_end endpoint_clock]] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [join $units " "]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build_dir/place_paths.txt

# cells and utilization
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [expr {[$master isBlock] ? "macro" :
        [regexp {^TAPCELL} $name] ? "tap" :
        [regexp {^(FILLER|DECAP)} $name] ? "fill" :
        [regexp {^(BUF|HB)} $name] ? "buffer" :
        [regexp {^TIE} $name] ? "tie" :
        [regexp {^(SDF|DFF)} $name] ? "flop" : "logic"}]
    dict incr counts $kind
    if {![dict exists $areas $kind]} {
        dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$kind ni {macro tap fill}} {
        regexp {_ASAP7_75t_(\w+)$} $name -> vt
        dict incr counts vt_$vt
    }
}
proc count {kind} {
    return [expr {[dict exists $::counts $kind] ? [dict get $::counts $kind] : 0}]
}
proc area {kind} {
    return [expr {[dict exists $::areas $kind] ? [dict get $::areas $kind] : 0.0}]
}
set placed [expr {[count logic] + [count flop] + [count buffer] + [count tie]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [expr {[area logic] + [area flop] + [area buffer] + [area tie]}]
lappend lines "" \
    [format "placed cells %d (logic %d, flops %d, buffers %d, ties %d), without buffers and ties %d" $placed [count logic] [count flop] [count buffer] [count tie] [expr {$placed - [count buffer] - [count tie]}]] \
    [format "taps %d, fill %d, macros %d" [count tap] [count fill] [count macro]] \
    [format "threshold mix: LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" {*}[lmap vt {L SL R} {expr {100.0 * [count vt_$vt] / $placed}}]] \
    [format "utilization %.1f%% (cells and macros), %.1f%% with taps, core %.1f um2" [expr {100 * ($cell_area + [area macro]) / $core_area}] [expr {100 * ($cell_area + [area macro] + [area tap]) / $core_area}] $core_area]
set channel [open $build_dir/place_report.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# picture with the band edges drawn as thin blockages, which are not saved
set ranges [band_ranges [um [$core xMin]] [um [$core dx]]]
foreach {name width kind} $bands {
    lassign [dict get $ranges $name] left right
    odb::dbBlockage_create $block [expr {round($left * $dbu) - 150}] [$core yMin] [expr {round($left * $dbu) + 150}] [$core yMax]
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {[um [[$block getDieArea] dx]] / 1400.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
