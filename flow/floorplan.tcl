source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report {}
proc note {line} {
    lappend ::report $line
    puts "floorplan: $line"
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}
proc ceil_to {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macros [$master getName] [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
note [format "standard cells %.1f um2, macros %.1f um2, core at %.0f%% utilization %.1f um2" $cell_area $macro_area [expr {100 * $target_utilization}] $core_target]

# macros by master, in the order of the bank numbers in their paths
set expected {}
foreach {column master banks facing} $macro_columns {
    dict incr expected $master [llength $banks]
}
dict for {master count} $expected {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    if {$found != $count} {
        error "$count instances of $master expected, $found in the netlist"
    }
    dict set macros $master [lsort -dictionary [dict get $macros $master]]
}

# outline
set site_object [[$db findMaster $tap_cell] getSite]
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
set stack 0.0
foreach {column master banks facing} $macro_columns {
    set height [um [[$db findMaster $master] getHeight]]
    set stack [expr {max($stack, [llength $banks] * ($height + 2 * $macro_halo))}]
}
# outline frozen with the RTL; later netlists keep it
set core_width $frozen_core_width
set core_height $frozen_core_height
if {$core_height < $stack} {
    error [format "frozen core height %.3f um is below the macro stack of %.1f um" $core_height $stack]
}
lassign $aspect_limits aspect_low aspect_high
set aspect [expr {$core_width / $core_height}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    error [format "aspect %.3f outside %s" $aspect $aspect_limits]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "frozen core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
note [format "die %.3f x %.3f um" $die_width $die_height]

# platform tracks on the kept layers
set channel [open $platform_dir/openRoad/make_tracks.tcl r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^make_tracks\s+(\S+)} $line -> layer] && [$tech findLayer $layer] ne "NULL"} {
        eval $line
    }
}
close $channel

# one tie cell for each constant pin
foreach tie [list $tie_low $tie_high] {
    lassign $tie master pin
    repair_tie_fanout [get_full_name [get_lib_pins */$master/$pin]]
}

# bands
set ranges [band_ranges $core_margin $core_width]
foreach {name width kind} $bands {
    lassign [dict get $ranges $name] left right
    note [format "band %-13s %8.3f to %8.3f um, %7.3f wide" $name $left $right [expr {$right - $left}]]
}

# macro columns
# the macros sit flush with the core's top and bottom and keep no rows between them, because rows in
# those gaps would hang on rails fed only from the bands beside the column.
set core_top [expr {$core_margin + $core_height}]
set row_halo $macro_halo

# y is rounded to the m4 pitch away from the core's edge, because place_macro snaps the pins to m4
# tracks and would otherwise push the top macros out of the core
set pin_pitch [um [[$tech findLayer M4] getPitch]]
foreach {column master banks facing} $macro_columns {
    set lib_master [$db findMaster $master]
    set width [um [$lib_master getWidth]]
    set height [um [$lib_master getHeight]]
    set orientation [expr {[master_pin_edge $lib_master] eq $facing ? "R0" : "MY"}]
    lassign [dict get $ranges $column] left right
    set x [expr {($left + $right - $width) / 2}]
    set gap [expr {($core_height - [llength $banks] * $height) / max([llength $banks] - 1, 1)}]
    set row_halo [expr {max($row_halo, $gap / 2)}]
    set slot 0
    foreach bank $banks {
        set name [lindex [dict get $macros $master] $bank]
        set y [expr {$core_top - ($slot + 1) * $height - $slot * $gap}]
        set y [expr {$slot == [llength $banks] - 1 ? [ceil_to $y $pin_pitch] : floor($y / $pin_pitch + 1e-9) * $pin_pitch}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set edge [instance_pin_edge $inst]
        if {$edge ne $facing} {
            error "$name faces $edge after placement, $facing wanted"
        }
        set box [$inst getBBox]
        set core [$block getCoreArea]
        if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
            error "$name leaves the core after placement"
        }
        note [format "%s bank %d %-36s %s at %.3f %.3f, pins %s" $column $bank $name $orientation [um [$box xMin]] [um [$box yMin]] $edge]
        incr slot
    }
}

# hold buffer room in the channels that the pin edges face
set buffer [$db findMaster $hold_buffer_cell]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
set names [dict keys $ranges]
set needed {}
foreach {column master banks facing} $macro_columns {
    set inputs 0
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set height [um [[$db findMaster $master] getHeight]]
    set strip [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($height * $hold_strip_density)}]
    set channel [lindex $names [expr {[lsearch -exact $names $column] + ($facing eq "east" ? 1 : -1)}]]
    dict lappend needed $channel $strip
    note [format "%s: %d inputs, %d hold buffers a macro need a %.2f um strip at %.0f%% density in the %s" $column $inputs [expr {$inputs * $hold_buffers_per_input}] $strip [expr {100 * $hold_strip_density}] $channel]
}
dict for {channel strips} $needed {
    lassign [dict get $ranges $channel] left right
    set room [expr {$right - $left - 2 * $macro_halo}]
    set sum [tcl::mathop::+ {*}$strips]
    if {$sum > $room} {
        error [format "the %s is %.2f um wide inside its halos, its hold buffers need %.2f um" $channel $room $sum]
    }
    note [format "%s: %.2f um inside the halos, %.2f um taken by hold buffer strips" $channel $room $sum]
}

# process monitor keep-out
set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size]
create_blockage -region $keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}
lassign [lmap value $keepout {dbu $value}] keep_left keep_bottom keep_right keep_top
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] > $keep_left && [$box yMin] < $keep_top} {
        error "the keep-out overlaps [$inst getName], so the egress band is too narrow"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_top || [$box xMax] <= $keep_left} continue
    set name [$row getName]
    set site_row [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keep_left - [$box xMin]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_row {*}$origin $orient HORIZONTAL $sites $spacing
    }
}
note [format "keep-out %.3f %.3f %.3f %.3f, blocked %s" {*}$keepout [join $keepout_layers " "]]

# pins
proc pin_run {names layer edge from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west {set location [list 0 $along]}
            east {set location [list $::die_width $along]}
            south {set location [list $along 0]}
            north {set location [list $along $::die_height]}
        }
        set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return $pitch
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set port_span [expr {$core_height / 4}]
for {set port 0} {$port < 4} {incr port} {
    set names [concat ingress${port}_valid ingress${port}_ready [bus ingress${port}_data 48]]
    set top [expr {$core_top - $port * $port_span}]
    set pitch [pin_run $names $pin_layer_horizontal west [expr {$top - $port_span}] $top]
}
note [format "ingress: west edge, port 0 at the top, %.3f um pitch" $pitch]

set egress_bottom [expr {$keepout_size + $pin_keepout_margin}]
set port_span [expr {($core_top - $egress_bottom) / 4}]
for {set port 0} {$port < 4} {incr port} {
    set names [concat egress${port}_valid egress${port}_ready [bus egress${port}_data 48]]
    set top [expr {$core_top - $port * $port_span}]
    set pitch [pin_run $names $pin_layer_horizontal east [expr {$top - $port_span}] $top]
}
note [format "egress: east edge above %.1f um, port 0 at the top, %.3f um pitch" $egress_bottom $pitch]

set centre [expr {$die_width / 2}]
set clock_pitch 1.0
pin_run {clk} $pin_layer_vertical north [expr {$centre - $clock_pitch / 2}] [expr {$centre + $clock_pitch / 2}]
pin_run {presetn pclk} $pin_layer_vertical north [expr {$centre - 2.5 * $clock_pitch}] [expr {$centre - 0.5 * $clock_pitch}]
pin_run {rst_n} $pin_layer_vertical north [expr {$centre + 0.5 * $clock_pitch}] [expr {$centre + 1.5 * $clock_pitch}]
set apb_names [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]
set apb_pitch 0.864
set apb_right [expr {$centre - 3 * $clock_pitch}]
pin_run $apb_names $pin_layer_vertical north [expr {$apb_right - [llength $apb_names] * $apb_pitch}] $apb_right
lassign [dict get $ranges pool_channel] left right
set sideband_names [concat bucket_empty_valid [bus bucket_empty_index 31]]
set pitch [pin_run $sideband_names $pin_layer_vertical north $left $right]
note [format "north: clk at %.3f um, resets and pclk beside it, apb west of them at %.3f um pitch, sideband over the pool channel at %.3f um pitch" $centre $apb_pitch $pitch]

# each chain's input and output sit together under the strip of the die that the chain covers
set scan_names {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_right [expr {$die_width - $keepout_size - $pin_keepout_margin}]
set pitch [pin_run $scan_names $pin_layer_vertical south $core_margin $scan_right]
note [format "scan: south edge west of %.1f um, %.3f um pitch" $scan_right $pitch]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [join $unplaced { }]"
}

# rows and taps
set row_halo [ceil_to $row_halo $row_height]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $row_halo
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reach [dbu $tap_reach]
set far_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_taps {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend row_taps $x
            }
        }
    }
    set row_taps [lsort -integer $row_taps]
    set worst [expr {[llength $row_taps] ? max([lindex $row_taps 0] - [$box xMin], [$box xMax] - [lindex $row_taps end]) : [$box getDX]}]
    foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2)}]
    }
    if {$worst > $reach} {
        lappend far_rows [format "%s (%.1f um)" [$row getName] [um $worst]]
    }
}
if {[llength $far_rows]} {
    error "rows with a cell site beyond $tap_reach um of a tap: [join $far_rows {, }]"
}
note [format "rows kept %.2f um from macro sides and %.2f um from their tops and bottoms" $macro_halo $row_halo]
note [format "%d taps and end caps in %d rows, every site within %.0f um of a tap in its row" [llength [concat {*}[dict values $taps]]] [llength [$block getRows]] $tap_reach]

write_db $build_dir/floorplan.odb
set channel [open $build_dir/floorplan.txt w]
puts $channel [join $report "\n"]
close $channel
