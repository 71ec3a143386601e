source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# v6 cut pitch against the deck's spacing rule
set channel [open $platform_dir/drc/asap7.lydrc r]
set deck [read $channel]
close $channel
if {![regexp {v6\.space\((\d+)\.nm} $deck -> v6_space_nm]} {
    error "no V6 spacing rule in the deck"
}
set rule [$tech findViaGenerateRule M7_M6]
for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[[$layer_rule getLayer] getName] eq "V6"} {
        set v6_cut [um [[$layer_rule getRect] dx]]
    }
}
foreach pitch $v6_cut_pitch {
    set space [expr {$pitch - $v6_cut}]
    if {$space * 1000 < $v6_space_nm - 1e-6} {
        error [format "V6 cut pitch %.3f leaves %.0f nm between cuts, the deck asks %d nm" $pitch [expr {$space * 1000}] $v6_space_nm]
    }
}
puts [format "pdn: V6 cut pitch %s leaves at least %.0f nm, the deck asks %d nm" $v6_cut_pitch [expr {1000 * ([tcl::mathfunc::min {*}$v6_cut_pitch] - $v6_cut)}] $v6_space_nm]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $max_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# macro grids
# the macros' m5 straps are fed by the core m6 straps that cross the columns. an m6 grid of their own
# would cut the core m6 into islands per band, joined only where m7 is fed.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
    -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin on its net, and each net one connected grid
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $loose]} {
    error "supply pins off their net: [lrange $loose 0 19]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pdn_$net.rpt
}

# m6 tracks left to signals over each macro column
set m6 [$tech findLayer M6]
set m6_width [$m6 getWidth]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set core [$block getCoreArea]
set ranges [band_ranges [um [$core xMin]] [um [$core dx]]]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$m6 getSpacing [$box getDY] 0]]
            }
        }
    }
}
foreach {column master banks facing} $macro_columns {
    lassign [dict get $ranges $column] left right
    set x [expr {round(($left + $right) / 2 * $dbu)}]
    set total 0
    set blocked 0
    foreach y $m6_tracks {
        if {$y < [$core yMin] || $y > [$core yMax]} continue
        incr total
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1 space
            if {$x >= $x0 && $x <= $x1 && $y > $y0 - $space - $m6_width / 2 && $y < $y1 + $space + $m6_width / 2} {
                incr blocked
                break
            }
        }
    }
    set free [expr {1.0 - double($blocked) / $total}]
    puts [format "pdn: %s keeps %.1f%% of %d M6 tracks for signals" $column [expr {100 * $free}] $total]
    if {$free < $m6_free_min} {
        error [format "%s keeps %.1f%% of its M6 tracks, below %.0f%%" $column [expr {100 * $free}] [expr {100 * $m6_free_min}]]
    }
}

# feed points on the top straps, one per net in each square of the feed pitch
set lines {"\[power\]"}
foreach net {VDD VSS} {
    set top_straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $max_layer && [$box getDY] > [$box getDX]} {
                lappend top_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set points {}
    for {set column_x [expr {[um [$core xMin]] + $feed_pitch / 2}]} {$column_x < [um [$core xMax]]} {set column_x [expr {$column_x + $feed_pitch}]} {
        set nearest [lindex [lsort -real -index 0 [lmap strap $top_straps {list [expr {abs([um [lindex $strap 0]] - $column_x)}] {*}$strap}]] 0]
        lassign $nearest distance x y0 y1
        for {set y [expr {[um [$core yMin]] + $feed_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $feed_pitch}]} {
            if {$y * $dbu >= $y0 && $y * $dbu <= $y1} {
                lappend points [list [um $x] $y]
            }
        }
    }
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    set entries [lmap point $points {format {["%s", %.3f, %.3f]} $max_layer {*}$point}]
    lappend lines "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
    puts "pdn: [llength $points] feed points on $net"
}
set channel [open $build_dir/power_sources.toml w]
puts $channel [join $lines "\n"]
close $channel

write_db $build_dir/pdn.odb
