set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
set derived_lef [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/kit/asap7_tech_7m.lef"}]
set record_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/kit/removed_items.txt"}]
set kept_stack {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set removed_stack {V7 M8 V8 M9}

set failures 0
proc item {ok name detail} {
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc finish {} {
    puts "check_stack [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}
proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}
proc first {items} {
    return [join [lrange $items 0 3] "; "][expr {[llength $items] > 4 ? "; [expr {[llength $items] - 4}] more" : ""}]
}

# top-level layer, via and via rule blocks: start line -> kind name last line, layers named inside
proc blocks {lines} {
    set found {}
    set open_block {}
    set index 0
    foreach line $lines {
        if {$open_block eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set open_block [list $kind $name]
            set start $index
            set used {}
        } elseif {$open_block ne ""} {
            if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend used $layer
            }
            if {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq [lindex $open_block 1]} {
                dict set found $start [list {*}$open_block $index [lsort -unique $used]]
                set open_block {}
            }
        }
        incr index
    }
    return $found
}

foreach {name path} [list kit_lef $kit_lef derived_lef $derived_lef record $record_file] {
    if {[catch {read_lines $path} lines]} {
        item 0 $name "cannot read $path"
    } else {
        set ${name}_lines $lines
        item 1 $name "$path, [llength $lines] lines"
    }
}
if {$failures} {
    finish
}
set kit_blocks [blocks $kit_lef_lines]
set layer_order {}
dict for {start block} $kit_blocks {
    if {[lindex $block 0] eq "LAYER"} {
        lappend layer_order [lindex $block 1]
    }
}
set above [lrange $layer_order [expr {[lsearch -exact $layer_order M7] + 1}] end]
proc above_m7 {layers} {
    return [lmap layer $layers {expr {$layer in $::above ? $layer : [continue]}}]
}

# align the derived lines with the kit, skipping whole kit blocks
proc offset {lines index wanted} {
    for {set step 1} {$step <= 40} {incr step} {
        if {[lindex $lines [expr {$index + $step}]] eq $wanted} {
            return $step
        }
    }
    return 0
}
set removed {}
set changed {}
set kit_index 0
set derived_index 0
while {$kit_index < [llength $kit_lef_lines]} {
    set kit_line [lindex $kit_lef_lines $kit_index]
    set derived_line [lindex $derived_lef_lines $derived_index]
    set more [expr {$derived_index < [llength $derived_lef_lines]}]
    set added [expr {$more ? [offset $derived_lef_lines $derived_index $kit_line] : 0}]
    set missing [expr {$more ? [offset $kit_lef_lines $kit_index $derived_line] : 1}]
    if {$more && $kit_line eq $derived_line} {
        incr kit_index
        incr derived_index
    } elseif {[dict exists $kit_blocks $kit_index] && $added != 1} {
        dict set removed $kit_index [dict get $kit_blocks $kit_index]
        set kit_index [expr {[lindex [dict get $kit_blocks $kit_index] 2] + 1}]
    } elseif {$added && (!$missing || $added <= $missing)} {
        lappend changed "line [expr {$derived_index + 1}] added: [string trim $derived_line]"
        incr derived_index
    } elseif {$missing} {
        lappend changed "kit line [expr {$kit_index + 1}] missing: [string trim $kit_line]"
        incr kit_index
    } else {
        lappend changed "line [expr {$derived_index + 1}] is '[string trim $derived_line]', kit line [expr {$kit_index + 1}] '[string trim $kit_line]'"
        incr kit_index
        incr derived_index
    }
}
for {} {$derived_index < [llength $derived_lef_lines]} {incr derived_index} {
    lappend changed "line [expr {$derived_index + 1}] added: [string trim [lindex $derived_lef_lines $derived_index]]"
}
item [expr {![llength $changed]}] kept_lines [expr {[llength $changed] ? [first $changed] : "[llength $derived_lef_lines] lines equal the kit's in order, [dict size $removed] whole blocks removed"}]

# each removed block lies above M7
set wrong {}
set names {}
dict for {start block} $removed {
    lassign $block kind name last used
    if {![llength [above_m7 [expr {$kind eq "LAYER" ? $name : $used}]]]} {
        lappend wrong "[string tolower $kind] $name"
    }
    lappend names "[string tolower $kind] $name"
}
item [expr {![llength $wrong]}] removed_above_m7 [expr {[llength $wrong] ? "not above M7 and using no layer above it: [first $wrong]" : "[join $names {, }]"}]

# record: every removed block listed, nothing else
set unlisted [dict keys $removed]
set bad_lines {}
set source_seen 0
foreach line $record_lines {
    if {[regexp {^source\s+(\S+)$} $line -> path]} {
        set source_seen [expr {$path eq $kit_lef}]
    } elseif {$line eq "top layer M7"} {
        continue
    } elseif {[regexp {^(layer|via|viarule)\s+(\S+)\s+lines (\d+)-(\d+) uses ([\w ]+)$} $line -> kind name from to uses]} {
        set start [expr {$from - 1}]
        set block [expr {[dict exists $removed $start] ? [dict get $removed $start] : {}}]
        set expected_uses [expr {$kind eq "layer" ? $name : [above_m7 [lindex $block 3]]}]
        if {$block eq "" || [string tolower [lindex $block 0]] ne $kind || [lindex $block 1] ne $name || [lindex $block 2] != $to - 1 || [lsort [split [string trim $uses]]] ne [lsort $expected_uses]} {
            lappend bad_lines "not a removed block: $line"
        }
        set unlisted [lsearch -all -inline -not -exact $unlisted $start]
    } else {
        lappend bad_lines "unparsed: $line"
    }
}
if {!$source_seen} {
    lappend bad_lines "no source line naming $kit_lef"
}
set missing [lmap start $unlisted {string cat [string tolower [lindex [dict get $removed $start] 0]] " " [lindex [dict get $removed $start] 1]}]
item [expr {![llength $missing] && ![llength $bad_lines]}] record_complete [expr {[llength $missing] || [llength $bad_lines] ? [first [concat [lmap name $missing {string cat "not recorded: " $name}] $bad_lines]] : "[dict size $removed] removed blocks, each recorded"}]

# the derived stack
set derived_blocks [blocks $derived_lef_lines]
set derived_layers {}
set dangling {}
dict for {start block} $derived_blocks {
    lassign $block kind name last used
    if {$kind eq "LAYER"} {
        lappend derived_layers $name
    }
}
dict for {start block} $derived_blocks {
    lassign $block kind name last used
    foreach layer $used {
        if {$layer ni $derived_layers} {
            lappend dangling "[string tolower $kind] $name uses $layer"
        }
    }
}
set lost [lmap layer $kept_stack {expr {$layer in $derived_layers ? [continue] : $layer}}]
set left [lmap layer $removed_stack {expr {$layer in $derived_layers ? $layer : [continue]}}]
item [expr {![llength $lost]}] stack_kept [expr {[llength $lost] ? "missing: [join $lost { }]" : "[join $kept_stack { }] present"}]
item [expr {![llength $left]}] stack_removed [expr {[llength $left] ? "still present: [join $left { }]" : "[join $removed_stack { }] absent, top layer [lindex $derived_layers end]"}]
item [expr {![llength $dangling]}] no_dangling_layer [expr {[llength $dangling] ? [first $dangling] : "every via and via rule uses kept layers"}]

finish
