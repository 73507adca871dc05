# Final views

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl

# Pick the database
# The ECO stage passes its routed database and a name for its views.
set final_input $build_dir/5_route.odb
set final_name 6_final
if {[info exists ::env(FINAL_INPUT)]} {
    set final_input $::env(FINAL_INPUT)
    set final_name $::env(FINAL_NAME)
}

read_corner_libraries
read_db $final_input
read_tree_constraints

set block [ord::get_db_block]

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
# The ECO's first round needs only the extraction.
set spef_only [expr {[info exists ::env(FINAL_SPEF_ONLY)] && $::env(FINAL_SPEF_ONLY)}]
if {!$spef_only} {
    write_db $build_dir/$final_name.odb
    write_def $build_dir/$final_name.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build_dir/$final_name.v
    puts "final: wrote $build_dir/$final_name.odb, $final_name.def and $final_name.v"
}

# Extract and report
# The kit has one set of extraction rules. The SPEF is read back for each
# corner, because a single read leaves the fast corner on estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$final_name.spef
read_spef -corner ss $build_dir/$final_name.spef
read_spef -corner ff $build_dir/$final_name.spef
puts [format "final: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
    [corner_slack ff min]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_design_area
report_cell_usage
