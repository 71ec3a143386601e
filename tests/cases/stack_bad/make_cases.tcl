lassign $argv kit_dir out
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
file mkdir $out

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
set derived [read_lines $kit_dir/asap7_tech_7m.lef]
set record [read_lines $kit_dir/removed_items.txt]

# one kept line changed: the first M1 pitch
set index [lsearch -exact $derived " PITCH 0.036 ;"]
write_lines $out/changed_line.lef [lreplace $derived $index $index " PITCH 0.040 ;"]
write_lines $out/changed_line.txt $record

# M6 removed as a whole block and recorded like the others
set first [lsearch -exact $derived "LAYER M6"]
set last [lsearch -exact $derived "END M6"]
write_lines $out/m6_removed.lef [lreplace $derived $first $last]
set kit [read_lines $kit_lef]
set kit_first [expr {[lsearch -exact $kit "LAYER M6"] + 1}]
set kit_last [expr {[lsearch -exact $kit "END M6"] + 1}]
write_lines $out/m6_removed.txt [linsert $record 2 [format "%-8s %-10s lines %d-%d uses %s" layer M6 $kit_first $kit_last M6]]

# VIA78 removed but left out of the record
write_lines $out/unrecorded.lef $derived
write_lines $out/unrecorded.txt [lsearch -all -inline -not -regexp $record {^via\s+VIA78\s}]
