source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl

define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $build_dir/eco.odb
set physical_only [list $tap_cell {*}$fill_cells]

# supply pins of the tree, repair and fill cells
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# the chain list with the masters that repair left
set block [ord::get_db_block]
set channel [open $build_dir/scan_chains.txt r]
set listing {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[string match "#*" $line]} {
        lappend listing $line
        continue
    }
    # names keep their escapes, so the line is split on spaces and not read as a list
    lassign [split $line " "] kind chain position name master clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan element $name is not in the routed database"
    }
    lappend listing "$kind $chain $position $name [[$inst getMaster] getName] $clock"
}
close $channel
set channel [open $build_dir/final_chains.txt w]
puts $channel [join $listing "\n"]
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
foreach repair_corner $repair_corners {
    read_spef -corner $repair_corner $build_dir/final.spef
}
stage_report final
