yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "$root/design.json"}]
set channel [open $design_json r]
set description [json::json2dict [read $channel]]
close $channel
set rtl_files [lmap file [dict get $description files] {file join $root $file}]
file mkdir $build_dir
set start [clock seconds]

# libraries
set libraries [liberty_files $corner $synth_vt_flavors]
foreach lib $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args [concat {*}[lmap lib $libraries {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# elaboration
set blackboxes [concat {*}[lmap name $macro_masters {list --blackboxed-module $name}]]
read_slang --top $design -G BUCKET_COUNT=$bucket_count --ignore-assertions {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# flops keep their register names and map to the plain kit flop, which has a scan twin
yosys rename -wire t:*DFF*
dfflibmap -liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# logic mapping
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load $abc_load_ff"
close $channel
abc -D $synth_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# reports
tee -q -o $build_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

set counts [dict create]
set channel [open $build_dir/synth.v r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*_ASAP7_75t_\w+|fakeram_\w+)\s} $line -> type]} {
        dict incr counts $type
    }
}
close $channel

set total 0
set logic 0
set flops 0
set lines {}
foreach type [lsort [dict keys $counts]] {
    set count [dict get $counts $type]
    incr total $count
    if {![regexp {^(BUF|HB|TIE)} $type]} {
        incr logic $count
    }
    if {[regexp {^DFF} $type]} {
        incr flops $count
    }
    lappend lines [format "%-28s %7d" $type $count]
}
set seconds [expr {[clock seconds] - $start}]
set channel [open $build_dir/synth_cells.txt w]
puts $channel [format "%-28s %7d" cells $total]
puts $channel [format "%-28s %7d" "cells without buffers, ties" $logic]
puts $channel [format "%-28s %7d" flops $flops]
puts $channel [format "%-28s %7d" "seconds" $seconds]
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
puts "synth: $total cells, $logic without buffers and ties, $flops flops, $seconds s"
