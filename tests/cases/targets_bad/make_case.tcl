read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# every second lvt cell to its slvt twin
if {$::env(CASE_NAME) eq "slvt"} {
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [string match TAPCELL* $name]} continue
        if {[incr index] % 2 == 0 && [set master [$db findMaster $twin]] ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

# every clock gate bypassed: its loads moved from the gated clock to the gate's own clock input
if {$::env(CASE_NAME) eq "ungated"} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $clock
            }
        }
    }
}

# a quarter of the logic cells removed, flops and clock gates kept. cells on a dont-touch net
# (the scan chain's tie cell) cannot be removed, so they stay
proc on_dont_touch {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            return 1
        }
    }
    return 0
}
if {$::env(CASE_NAME) eq "fewer"} {
    set index 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|SDF|DFF)} [$master getName]] || [on_dont_touch $inst]} continue
        if {[incr index] % 2 == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
