source [file join [file dirname [info script]] settings.tcl]
set session $::env(VIEWS_SESSION)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
set failures {}

proc stop_on {session failures} {
    if {[llength $failures]} {
        puts stderr [join [lrange $failures 0 49] "\n"]
        puts stderr "views $session: [llength $failures] faults"
        exit 1
    }
}

# one corner a session, because with several corners loaded the fast model takes the slow clock to output
if {$session ne "check"} {
    set view_corner [expr {$session in {SS TT FF} ? $session : $corner}]
    foreach lib [liberty_files $view_corner] {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
}

if {$session eq "layout"} {
    # abstract on the seven-metal stack
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    read_lef -library $views_dir/$design.lef
    set abstract [[ord::get_db] findMaster $design]
    set die [$block getDieArea]
    if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
        lappend failures "abstract is [$abstract getWidth] x [$abstract getHeight], the die [$die dx] x [$die dy]"
    }

    # every layer named in the abstract lies in the derived stack
    set channel [open $views_dir/$design.lef r]
    set named [regexp -all -inline -line {^\s*LAYER\s+([^\s;]+)} [read $channel]]
    close $channel
    foreach layer [lsort -unique [lmap {line name} $named {set name}]] {
        if {[$tech findLayer $layer] eq "NULL"} {
            lappend failures "abstract names $layer, which the seven-metal stack lacks"
        }
    }

    # pins on the block's pin layers, with the block's directions
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$abstract findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend failures "pin $name is missing from the abstract"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            lappend failures "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the block"
        }
        set box [$bterm getBBox]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set expected $max_layer
        } elseif {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
            set expected $pin_layer_horizontal
        } elseif {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
            set expected $pin_layer_vertical
        } else {
            lappend failures "pin $name lies off the die edge"
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        if {$layers ne [list $expected]} {
            lappend failures "pin $name lies on [join $layers {, }] in the abstract, expected $expected"
        }
    }
    if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
        lappend failures "abstract has [llength [$abstract getMTerms]] pins, the block [llength [$block getBTerms]]"
    }

    # each routing layer up to the top one obstructed over the whole outline
    set top_level [[$tech findLayer $max_layer] getRoutingLevel]
    set covered {}
    foreach shape [$abstract getObstructions] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] > $top_level} {
            lappend failures "obstruction on [$layer getName], above $max_layer"
        }
        if {[$shape xMin] <= 0 && [$shape yMin] <= 0 && [$shape xMax] >= [$die dx] && [$shape yMax] >= [$die dy]} {
            lappend covered [$layer getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        if {[$layer getName] ni $covered} {
            lappend failures "obstruction on [$layer getName] leaves part of the outline open"
        }
    }

    # netlist without taps, fill and decap
    set physical {}
    set physical_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
            incr physical_count
        }
    }
    set physical [lsort -unique $physical]
    write_verilog -remove_cells $physical $views_dir/$design.v
    set channel [open $views_dir/$design.v r]
    set instances [regexp -all -inline -line {^ ([A-Za-z]\w*) \S+\s+\(} [read $channel]]
    close $channel
    set written [expr {[llength $instances] / 2}]
    set expected [expr {[llength [$block getInsts]] - $physical_count}]
    if {$written != $expected} {
        lappend failures "netlist has $written instances, expected $expected"
    }
    foreach {line master} $instances {
        if {$master in $physical} {
            lappend failures "netlist keeps physical-only cells of $master"
            break
        }
    }
    puts "views layout: $written instances in the netlist, $physical_count taps, fill and decap left out"

    # parasitics and layout as built, copied by channel so that each copy is a new file of its own date
    foreach {source view} [list final.spef $design.spef final.gds $design.gds] {
        set input [open $build_dir/$source rb]
        set output [open $views_dir/$view wb]
        fcopy $input $output
        close $input
        close $output
    }
    stop_on $session $failures
    exit
}

if {$session in {func shift}} {
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $root/constraints/$session.sdc
    write_sdc -no_timestamp $views_dir/[expr {$session eq "func" ? "$design.sdc" : "${design}_$session.sdc"}]
    stop_on $session $failures
    exit
}

if {$session in {SS TT FF}} {
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1

    # the model is written without port drivers, because write_timing_model counts the clock port's driver
    # into every arc. the timer has no command that removes one, so the constraints are read with
    # set_driving_cell turned into a no-op for this session only
    rename set_driving_cell set_driving_cell_skipped
    proc set_driving_cell {args} {}
    read_sdc $root/constraints/func.sdc
    rename set_driving_cell ""
    rename set_driving_cell_skipped set_driving_cell
    write_sdc -no_timestamp $build_dir/views_$session.sdc
    set channel [open $build_dir/views_$session.sdc r]
    if {[regexp -line {^set_driving_cell .*$} [read $channel] line]} {
        lappend failures "constraints of the model keep a port driver: $line"
    }
    close $channel
    stop_on $session $failures

    # arcs the flat timer sees at each port, for the check
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set supplies [$bterm getName] [$bterm getSigType]
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }

    # clk and pclk have no common period and their crossings are bounded by set_max_delay, so the warning that
    # each search of a crossing gives is suppressed
    suppress_message STA 1010
    set arcs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $supplies $name]} continue
        if {[dict exists $clock_ports $name]} {
            lappend arcs "$name {min clock tree path} $name" "$name {max clock tree path} $name"
            continue
        }
        if {[get_property $port direction] eq "input"} {
            foreach {side role} {max setup min hold} {
                set clocks {}
                foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                    lappend clocks [get_full_name [lindex [get_property [get_property $path_end endpoint_clock] sources] 0]]
                }
                foreach clock [lsort -unique $clocks] {
                    lappend arcs [list $name $role $clock]
                }
            }
        } else {
            set clocks {}
            foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                lappend clocks [get_full_name [lindex [get_property [get_property $path_end startpoint_clock] sources] 0]]
            }
            foreach clock [lsort -unique $clocks] {
                lappend arcs [list $name {Reg Clk to Q} $clock]
            }
        }
    }
    set channel [open $build_dir/views_${session}_arcs.txt w]
    puts $channel [join [lsort $arcs] "\n"]
    close $channel

    # timing model
    set model $views_dir/${design}_$session.lib
    write_timing_model -library_name ${design}_$session -cell_name $design $model

    # the model lists the supply ports as plain inputs, so they are rewritten as supply pins on the corner's voltage
    set channel [open $model r]
    set text [read $channel]
    close $channel
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
    set map ""
    dict for {name type} $supplies {
        set pattern [string cat {\n( *)pin\("} $name {"\) \{\n[^\}]*\}}]
        set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set replacement "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1\}"
        if {![regsub $pattern $text $replacement text]} {
            lappend failures "model has no port $name to make a supply pin"
        }
        append map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    }
    if {![regsub {(\n *nom_voltage\s*:[^\n]*\n)} $text "\\1$map" text]} {
        lappend failures "model has no nominal voltage"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    stop_on $session $failures
    exit
}

# every view present
set models [lmap view_corner {SS TT FF} {string cat $views_dir/${design}_ $view_corner .lib}]
foreach view [list $views_dir/$design.lef $views_dir/$design.v $views_dir/$design.spef $views_dir/$design.gds \
        $views_dir/$design.sdc $views_dir/${design}_shift.sdc {*}$models] {
    if {![file exists $view] || [file size $view] == 0} {
        lappend failures "view [file tail $view] missing or empty"
    }
}
stop_on $session $failures

# ports of the abstract
read_lef $tech_lef
read_lef -library $views_dir/$design.lef
set abstract [[ord::get_db] findMaster $design]
set pins {}
foreach mterm [$abstract getMTerms] {
    dict set pins [$mterm getName] [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : [string tolower [$mterm getIoType]]}]
}

# each model: the abstract's ports, and one arc for each port pin and clock that the flat timer saw
set clock_to_output {}
foreach view_corner {SS TT FF} model $models {
    if {[catch {read_liberty $model} message]} {
        lappend failures "[file tail $model] does not read: $message"
        continue
    }
    set cell [[sta::find_liberty ${design}_$view_corner] find_liberty_cell $design]
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            set name [$bit name]
            dict set ports $name [expr {[$bit is_pwr_gnd] ? "supply" :
                [get_property $bit direction]}]
        }
    }
    $iterator finish
    dict for {name kind} $pins {
        if {![dict exists $ports $name]} {
            lappend failures "[file tail $model] lacks port $name"
        } elseif {[dict get $ports $name] ne $kind} {
            lappend failures "[file tail $model] has $name as [dict get $ports $name], the abstract as $kind"
        }
    }
    dict for {name kind} $ports {
        if {![dict exists $pins $name]} {
            lappend failures "[file tail $model] has port $name, which the abstract lacks"
        }
    }

    # arcs against the flat timer's
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        # a clock tree arc has no from pin
        set to [[$arc_set to] name]
        set from [expr {[$arc_set from] eq "NULL" ? $to : [[$arc_set from] name]}]
        lappend arcs [list $to [$arc_set role] $from]
    }
    set channel [open $build_dir/views_${view_corner}_arcs.txt r]
    set expected [split [read -nonewline $channel] "\n"]
    close $channel

    # the model sets the port delays aside, and with them every exception from the launching clock, so it can
    # hold a check that the constraints make false; that is noted where the timer relates the pin to the same clock
    set related {}
    foreach arc $expected {
        dict set related [lindex $arc 0],[lindex $arc 2] 1
    }
    foreach arc [lsort $arcs] {
        lassign $arc pin role clock
        if {[info exists seen($view_corner,$arc)]} {
            lappend failures "[file tail $model] repeats the arc $role from $clock at $pin"
        }
        set seen($view_corner,$arc) 1
        if {$arc in $expected} continue
        if {[dict exists $related $pin,$clock]} {
            puts "views check: note: [file tail $model] has an arc $role from $clock at $pin that the constraints make false"
        } else {
            lappend failures "[file tail $model] has an arc $role from $clock at $pin that the timer does not see"
        }
    }
    foreach arc $expected {
        if {$arc ni $arcs} {
            lappend failures "[file tail $model] lacks the arc [lindex $arc 1] from [lindex $arc 2] at [lindex $arc 0]"
        }
    }

    # the slowest clock to output at the smallest load, to order the corners
    set channel [open $model r]
    set delays [regexp -all -inline {timing_type : (?:rising|falling)_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} [read $channel]]
    close $channel
    set slowest 0.0
    foreach {match delay} $delays {
        set slowest [expr {max($slowest, $delay)}]
    }
    dict set clock_to_output $view_corner $slowest
    puts [format "views check: [file tail $model] has %d ports and %d arcs, clock to output up to %.1f ps" [dict size $ports] [llength $arcs] $slowest]
}
if {[dict size $clock_to_output] == 3 && !([dict get $clock_to_output SS] > [dict get $clock_to_output TT] && [dict get $clock_to_output TT] > [dict get $clock_to_output FF])} {
    lappend failures "clock to output does not fall from SS to TT to FF: $clock_to_output"
}
stop_on $session $failures
puts "views check: [llength $models] models, abstract, netlist, parasitics, layout and constraints in place"
