source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the README's picture: cells, macros and signal wires, without the power grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {double([[$block getDieArea] dx]) / $dbu / 640.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $root/doc/layout.png
