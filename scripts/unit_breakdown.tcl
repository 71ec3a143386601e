yosys -import
package require json

set root [file normalize [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [file join [file dirname [info script]] ..]}]]
set out [file normalize $::env(OUT)]
file mkdir $out

source $root/flow/settings.tcl

set channel [open $root/design.json r]
set description [json::json2dict [read $channel]]
close $channel
set rtl_files [lmap file [dict get $description files] {file join $root $file}]

# libraries
set libraries [liberty_files $corner $synth_vt_flavors]
foreach lib $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args [concat {*}[lmap lib $libraries {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# elaboration, one module for each instance
set blackboxes [concat {*}[lmap name $macro_masters {list --blackboxed-module $name}]]
read_slang --top $design -G BUCKET_COUNT=$bucket_count --ignore-assertions --keep-hierarchy {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design
design -save elaborated

# adders and comparators before alumacc merges them into $alu and $macc
synth -top $design -noalumacc -run :fine
tee -q -o $out/arith_stat.json stat -width -json

# coarse cells as mapping sees them
design -load elaborated
synth -top $design -run :fine
tee -q -o $out/coarse_stat.txt stat -width
tee -q -o $out/coarse_stat.json stat -width -json
select {t:$mem_v2}
write_json -selected $out/memories.json
select -clear
design -save coarse

proc map_cells {out name} {
    synth -top $::design -run fine: -noabc -extra-map +/choices/kogge-stone.v
    chformal -remove
    opt -purge
    dfflibmap -liberty $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${::corner}_nldm_220123.lib {*}$::dont_use_args
    opt
    setundef -zero
    set constraints $out/abc.constr
    set channel [open $constraints w]
    puts $channel "set_driving_cell $::buffer_cell"
    puts $channel "set_load $::abc_load_ff"
    close $channel
    abc -D $::synth_period_ps -constr $constraints {*}$::lib_args {*}$::dont_use_args
    opt_clean -purge
    check -assert -mapped
    tee -q -o $out/$name.txt stat {*}$::lib_args
    tee -q -o $out/$name.json stat -json {*}$::lib_args
}

# every unit mapped as a whole
map_cells $out mapped_stat

# each kind of coarse cell mapped as a submodule of its own unit. the cut keeps the mapper from merging
# logic across kinds, so this total runs well above the one above and gives shares rather than counts
design -load coarse
memory_map
opt_clean
setattr -set submod {"arith"} {*}{t:$alu t:$macc t:$macc_v2 t:$lcu t:$add t:$sub t:$neg t:$mul t:$lt t:$le t:$gt t:$ge t:$eq t:$ne t:$eqx t:$nex}
setattr -set submod {"mux"} {*}{t:$mux t:$pmux t:$bmux t:$demux t:$bwmux t:$shl t:$shr t:$sshl t:$sshr t:$shift t:$shiftx}
setattr -set submod {"other"} {*}{t:$* a:submod %d t:$*dff* %d t:$*latch* %d t:$sr %d t:$mem* %d}
select -assert-min 1 a:submod
submod
map_cells $out kinds_stat
