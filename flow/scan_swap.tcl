source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable and a placeholder scan input
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}
lassign $tie_low tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
set scan_input [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $scan_input

# every plain flop becomes the scan flop of the same drive and threshold, under its own name
set swapped [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend unknown "[$inst getName] ($name has no scan twin)"
        continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect $scan_input
    dict incr swapped "$name -> [$scan_master getName]"
}
if {[llength $unknown]} {
    error "flops without a scan swap: [join [lrange $unknown 0 19] {, }]"
}

# the placeholder net stays unbuffered until the chains are stitched
$scan_input setDoNotTouch 1

global_connect
dict for {swap count} $swapped {
    puts "scan_swap: $count $swap"
}
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, SE on [$enable getName], SI on [$scan_input getName]"

write_db $build_dir/scan.odb
