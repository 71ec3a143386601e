source [file join [file dirname [info script]] settings.tcl]

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# top-level blocks of a LEF: kind, name, first and last line, layers named inside
proc lef_blocks {lines} {
    set blocks {}
    set open_block {}
    set index 0
    foreach line $lines {
        if {$open_block eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)(.*)$} $line -> kind name rest] && ![string match "*;*" $rest]} {
            set open_block [list $kind $name $index]
            set used {}
        } elseif {$open_block ne ""} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend used $layer
            }
            if {[regexp "^END\\s+[lindex $open_block 1]\\s*$" $line]} {
                lappend blocks [list {*}$open_block $index [lsort -unique $used]]
                set open_block {}
            }
        }
        incr index
    }
    return $blocks
}

file mkdir $kit_dir

# layers above the top layer
set kit_lines [read_lines $kit_tech_lef]
set blocks [lef_blocks $kit_lines]
set stack {}
foreach block $blocks {
    if {[lindex $block 0] eq "LAYER"} {
        lappend stack [lindex $block 1]
    }
}
set top_index [lsearch -exact $stack $max_layer]
if {$top_index < 0} {
    error "$max_layer is not a layer of $kit_tech_lef"
}
set removed_layers [lrange $stack [expr {$top_index + 1}] end]
foreach layer {V7 M8 V8 M9} {
    if {$layer ni $removed_layers} {
        error "$layer lies at or below $max_layer in $kit_tech_lef"
    }
}

# blocks to drop: removed layers and every via or via rule that uses one
set dropped {}
set record {}
lappend record "source $kit_tech_lef"
lappend record "top layer $max_layer"
foreach block $blocks {
    lassign $block kind name first last used
    set reason {}
    if {$kind eq "LAYER" && $name in $removed_layers} {
        set reason $name
    } elseif {$kind ne "LAYER"} {
        foreach layer $used {
            if {$layer in $removed_layers} {
                lappend reason $layer
            }
        }
    }
    if {$reason eq ""} continue
    lappend dropped [list $first $last]
    lappend record [format "%-8s %-10s lines %d-%d uses %s" [string tolower $kind] $name [expr {$first + 1}] [expr {$last + 1}] [join $reason " "]]
}

set keep [lrepeat [llength $kit_lines] 1]
foreach range $dropped {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
        lset keep $index 0
    }
}
set derived {}
foreach line $kit_lines flag $keep {
    if {$flag} {
        lappend derived $line
    }
}
write_lines $tech_lef $derived
write_lines $kit_dir/removed_items.txt $record

# check the written file against the kit minus the recorded blocks
set written [read_lines $tech_lef]
set expected {}
set recorded [lmap line [lrange [read_lines $kit_dir/removed_items.txt] 2 end] {
    regexp {lines (\d+)-(\d+)} $line -> first last
    list [expr {$first - 1}] [expr {$last - 1}]
}]
set index 0
foreach line $kit_lines {
    set inside 0
    foreach range $recorded {
        if {$index >= [lindex $range 0] && $index <= [lindex $range 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend expected $line
    }
    incr index
}
set failures {}
if {$written ne $expected} {
    lappend failures "derived LEF differs from the kit minus the recorded blocks"
}
foreach block [lef_blocks $written] {
    lassign $block kind name first last used
    foreach layer [concat [expr {$kind eq "LAYER" ? $name : ""}] $used] {
        if {$layer in $removed_layers} {
            lappend failures "$kind $name still uses $layer"
        }
    }
}
foreach line $written {
    foreach layer $removed_layers {
        if {[regexp "^\\s*LAYER\\s+$layer\\s*;?\\s*$" $line]} {
            lappend failures "reference to $layer left: $line"
        }
    }
}

# macro abstracts stay within the kept stack
set kept_layers [lrange $stack 0 $top_index]
foreach lef $macro_lefs {
    foreach line [read_lines $lef] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $kept_layers} {
            lappend failures "[file tail $lef] has a shape on $layer"
        }
    }
}

if {[llength $failures]} {
    puts stderr [join $failures "\n"]
    exit 1
}
puts "setup: removed [llength $dropped] blocks ([join $removed_layers {, }] and their vias), [llength $derived] of [llength $kit_lines] lines kept"
puts "setup: macro abstracts use no layer above $max_layer"

# klayout technology with the derived stack and absolute LEF paths
set lyt [read_lines $platform_dir/KLayout/asap7.lyt]
set copy {}
foreach line $lyt {
    if {[regexp {^(\s*)<lef-files>} $line -> indent]} {
        foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
            lappend copy "$indent<lef-files>$lef</lef-files>"
        }
    } elseif {[regexp {^(\s*)<base-path>} $line -> indent]} {
        lappend copy "$indent<base-path>$platform_dir/KLayout</base-path>"
    } else {
        lappend copy $line
    }
}
write_lines $lyt_file $copy
