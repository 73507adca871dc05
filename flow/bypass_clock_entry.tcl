# Bypassed clock entry for the negative check

source flow/settings.tcl

read_db $build_dir/3_chains.odb

# Hang one register clock pin on the clk port net itself
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set moved ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $port_net
        set moved [$inst getName]
        break
    }
}
if {$moved eq ""} {
    utl::error FLW 42 "no scan flop to move"
}
puts "bypass_clock_entry: $moved/CLK now on the clk port net"

file mkdir $build_dir/negative
write_db $build_dir/negative/3_chains_clock.odb
puts "bypass_clock_entry: wrote $build_dir/negative/3_chains_clock.odb"
