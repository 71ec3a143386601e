source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $route_threads
source $platform_dir/liberty_suppressions.tcl

# slow corner for setup, fast corner for hold
define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
    foreach lib [liberty_files $repair_corner] {
        read_liberty -corner $repair_corner $lib
    }
}
read_db $build_dir/stitch.odb
set block [ord::get_db_block]

# constraints with the tree in place, so port budgets follow the mean arrival at the registers
set ::clock_tree_built 1
flow_constraints
wire_parasitics
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use $dont_use
unset_dont_use $repair_allowed
# the placer pulls some port buffers towards their loads: egress2_ready's stood 144 um from its pin,
# and the port's own driver then reached it with 333 ps of slew against 320 at SS (run R6). an input
# buffer more than 20 um from its pin moves beside it, and repair_design buffers its longer output net
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match input* [$buffer getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer_box [$buffer getBBox]
    set distance [expr {abs(([$buffer_box xMin] + [$buffer_box xMax]) / 2 - $pin_x) + abs(([$buffer_box yMin] + [$buffer_box yMax]) / 2 - $pin_y)}]
    if {$distance <= 20 * $dbu} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - ([$buffer_box xMax] - [$buffer_box xMin]))}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - ([$buffer_box yMax] - [$buffer_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved_ports [format "%s (%.1f um)" [$bterm getName] [expr {double($distance) / $dbu}]]
}
puts "repair: [llength $moved_ports] input buffers moved beside their pins: [join $moved_ports {, }]"
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_clock_skew

# timing repair on the built tree
repair_timing -setup -setup_margin $setup_margin
# delay cells first where setup keeps its margin, since they are over twice as slow at SS as at FF,
# then buffers for the paths that are tight at both ends, such as the egress data registers
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/repair_func.odb
stage_report repair
