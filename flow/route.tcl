# Detailed routing

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/5_1_grt.odb
read_tree_constraints
estimate_parasitics -global_routing

# Stop on unmet timing
# Detailed routing takes about an hour, so it starts only when setup at SS is
# within 5% of the clock period on the global routes.
set period [get_property [get_clocks clk] period]
set setup_slack [corner_slack ss max]
set hold_slack [corner_slack ff min]
puts [format "route: global-route setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_slack $hold_slack]
if {$setup_slack < -0.05 * $period} {
    utl::error FLW 80 [format "setup WNS %.1f ps is more than 5%% of the %.1f ps period" $setup_slack $period]
}

# Check antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. The checks stay to catch a changed LEF.
check_antennas -report_file $build_dir/5_route_antennas.rpt

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $build_dir/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
write_db $build_dir/5_2_unfilled.odb
check_antennas -report_file $build_dir/5_route_antennas.rpt

# Fill the rows
# Each Vt needs fillers of its own implant. Decaps are left out, because
# cells added after routing can break spacing to the wires beside them.
filler_placement {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Report
report_design_area
set violations 0
set drc [open $build_dir/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "route: $violations DRC violations left by the router"

write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"
