set design delta_scheduler
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $root/build/$design
set kit_dir $root/build/kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set threads 4

# kit
set kit_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set max_layer M7
set tech_lef $kit_dir/asap7_tech_7m.lef
set lyt_file $kit_dir/asap7_7m.lyt
set site asap7sc7p5t
set corner SS
set vt_flavors {L SL R}
set cell_lefs [lmap vt $vt_flavors {string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}]
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap name $macro_masters {string cat $platform_dir/lef/ $name .lef}]
set macro_libs [lmap name $macro_masters {string cat $platform_dir/lib/NLDM/ $name .lib}]

proc liberty_files {corner {flavors ""}} {
    if {$flavors eq ""} {
        set flavors $::vt_flavors
    }
    set files {}
    foreach vt $flavors {
        set lib $::platform_dir/lib/NLDM/asap7sc7p5t
        lappend files ${lib}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files ${lib}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files ${lib}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files ${lib}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files ${lib}_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return [concat $files $::macro_libs]
}

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set hold_buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# synthesis
set bucket_count 32
# mapped to LVT alone; placement repair swaps to SLVT or RVT where it needs to
set synth_vt_flavors {L}
set synth_period_ps 1176
set abc_load_ff 3.9

# floorplan
set target_utilization 0.50

# core of the RTL freeze at 50% utilization of the netlist of 28c2620
set frozen_core_width 212.112
set frozen_core_height 177.660
set aspect_limits {1.0 1.25}
set core_margin 2.16
set bands {
    ingress 28 logic
    column_a 17 macro
    bank_channel 38 logic
    column_b 17 macro
    enqueue 34 logic
    column_c 17 macro
    pool_channel 18 logic
    column_d 17 macro
    egress 29 logic
}
set macro_columns {
    column_a fakeram_256x64 {0 1 2 3} east
    column_b fakeram_256x64 {4 5 6 7} west
    column_c fakeram_256x128 {0 1} east
    column_d fakeram_256x128 {2 3} west
}
set macro_halo 1.08
set hold_buffers_per_input 5
set hold_strip_density 0.5
set keepout_size 25.0
set keepout_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_keepout_margin 2.0
set tap_distance 25
set tap_reach 30.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.16 spacing 0.096 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 spacing 0.128 pitch 10.0 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set m6_free_min 0.85
set v6_cut_pitch {0.078 0.078}
set feed_pitch 20.0

# placement
set place_density 0.60
set setup_margin 20
# repair may size the scan flops, which synthesis never maps to
set repair_allowed {SDFH*}
set clock_wire_layer M5
set worst_path_count 20

# clock tree
set route_threads 8
set repair_corners {SS FF}
set macro_clock_pin clk
# the vertex stores need about 50 ps of hold at their inputs and have over 230 ps of setup there at SS,
# so their leaf buffers hang that much higher in the tree (ps at FF). the chunk pools' address
# paths have too little setup to give any
set macro_clock_leads {fakeram_256x64 45}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# hold keeps 14 ps, because routed paths read about 4 ps worse at sign-off than on the estimates
# and a top timed flat reads a block's hold 4 to 6 ps worse still
set hold_margin 14
# hold repair alone may use the delay cells, which the dont-use list bars elsewhere: one HB4xp67
# gives about as much hold as three BUFx2 at FF
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set routing_adjustment 0.25
set fill_cells [concat {*}[lmap vt $vt_flavors {lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_ $vt}}]]
set rcx_rules $platform_dir/rcx_patterns.rules
set cell_gds [lmap vt $vt_flavors {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]

# shared queries
proc wire_parasitics {} {
    # the platform's wire parasitics on the kept layers, and clock wires as the tree's layer
    set channel [open $::platform_dir/setRC.tcl r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && [[ord::get_db_tech] findLayer $layer] eq "NULL"} continue
        if {[regexp {^set_(layer|wire)_rc} $line]} {
            uplevel #0 $line
        }
    }
    close $channel
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc band_ranges {core_left core_width} {
    set fixed 0.0
    set scaled 0.0
    foreach {name width kind} $::bands {
        if {$kind eq "macro"} {
            set fixed [expr {$fixed + $width}]
        } else {
            set scaled [expr {$scaled + $width}]
        }
    }
    set scale [expr {($core_width - $fixed) / $scaled}]
    set ranges {}
    set x $core_left
    foreach {name width kind} $::bands {
        set span [expr {$kind eq "macro" ? $width : $width * $scale}]
        dict set ranges $name [list $x [expr {$x + $span}]]
        set x [expr {$x + $span}]
    }
    return $ranges
}

# the edge of a box that lies nearest the mean centre of the given pin boxes
proc nearest_edge {box pin_boxes} {
    lassign $box left bottom right top
    set x 0.0
    set y 0.0
    foreach pin $pin_boxes {
        lassign $pin pin_left pin_bottom pin_right pin_top
        set x [expr {$x + ($pin_left + $pin_right) / 2.0}]
        set y [expr {$y + ($pin_bottom + $pin_top) / 2.0}]
    }
    set x [expr {$x / [llength $pin_boxes]}]
    set y [expr {$y / [llength $pin_boxes]}]
    set distances [list west [expr {$x - $left}] east [expr {$right - $x}] south [expr {$y - $bottom}] north [expr {$top - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc instance_pin_edge {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set box [$inst getBBox]
    return [nearest_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pins]
}

proc master_pin_edge {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set box [$mterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [nearest_edge [list 0 0 [$master getWidth] [$master getHeight]] $pins]
}
