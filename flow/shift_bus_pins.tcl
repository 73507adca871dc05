# Shifted bus for the negative check

source flow/settings.tcl

read_db $build_dir/3_chains.odb

# Move every bus pin east by 1.632 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(1.632 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match rdb_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x1 [expr {[$box xMin] + $offset}]
            set y1 [$box yMin]
            set x2 [expr {[$box xMax] + $offset}]
            set y2 [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        }
    }
    incr moved
}
if {$moved != 288} {
    utl::error FLW 41 "expected 288 bus pins, moved $moved"
}
puts "shift_bus_pins: moved $moved bus pins east by 1.632 um"

file mkdir $build_dir/negative
write_db $build_dir/negative/3_chains_bus.odb
puts "shift_bus_pins: wrote $build_dir/negative/3_chains_bus.odb"
