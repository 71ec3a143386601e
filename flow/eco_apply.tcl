source [file join [file dirname [info script]] settings.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $build_dir/eco_$::env(ECO_MODE).swaps r]
set count 0
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco: $name is not a $from in $::env(ECO_INPUT)"
    }
    $inst swapMaster [$db findMaster $to]
    incr count
}
close $channel
puts "eco: $::env(ECO_MODE) applied $count swaps"
write_db $::env(ECO_OUTPUT)
