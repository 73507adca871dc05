# Bad floorplan for the negative check

source flow/settings.tcl

read_db $build_dir/3_chains.odb

# Turn the first mirrored decision bank back to R0 in place
set block [ord::get_db_block]
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $decision_macro && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set turned [$inst getName]
        break
    }
}
if {$turned eq ""} {
    utl::error FLW 40 "no mirrored decision bank to turn"
}
puts "unmirror_bank: $turned is now R0"

file mkdir $build_dir/negative
write_db $build_dir/negative/3_chains.odb
puts "unmirror_bank: wrote $build_dir/negative/3_chains.odb"
