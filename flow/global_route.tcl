# Global routing

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/4_cts.odb
read_tree_constraints

# Set the layers
# Clock nets keep off M2 and M3, where the cell pins crowd.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route and stop on overflow
# global_route fails when congestion is left after its iterations. The
# congestion report then marks each overflowing tile.
set congestion_report $build_dir/5_1_congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
    puts "global_route: overflow left, congestion map in $congestion_report"
    utl::error FLW 70 "global routing did not converge: $message"
}

proc report_stage {label} {
    puts [format "global_route: %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $label \
        [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [corner_slack ff min]]
}

estimate_parasitics -global_routing
report_stage "after routing"

# Repair on routed parasitics
repair_design -max_utilization $max_utilization_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -max_utilization $max_utilization_repair
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Report
estimate_parasitics -global_routing
report_stage "after repair"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_design_area
check_placement -verbose

write_db $build_dir/5_1_grt.odb
puts "global_route: wrote $build_dir/5_1_grt.odb"
