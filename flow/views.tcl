# Hand-off views

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# Read one corner's libraries
# Each corner is written in a session of its own. With several corners
# loaded, a fast view can take the slow corner's clock-to-output delays.
suppress_message STA 1212
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
        read_liberty $lib
    } else {
        read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
    }
}

read_db $build_dir/7_eco.odb
read_spef $build_dir/7_eco.spef

# Read the mode's constraints without the input drivers
# The integrator's timing adds the driving cell of each input, so a view
# written with the SDC's BUFx2 drivers would count that cell twice.
set ::clock_tree_built 1
set sdc_in [open constraints/$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views_dir/${mode}_no_drivers.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text ""]
close $sdc_out
read_sdc $view_sdc
if {$mode eq "func"} {
    read_sdc constraints/func_case.sdc
}

# Write the timing model
if {$mode eq "func"} {
    write_timing_model -library_name lakebed_det_$corner $views_dir/lakebed_det_$corner.lib
    puts "views: wrote $views_dir/lakebed_det_$corner.lib"
}

# Write the abstract and the resolved SDC once
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views_dir/lakebed_det_$mode.sdc
    puts "views: wrote $views_dir/lakebed_det_$mode.sdc"
}
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/lakebed_det.lef
    puts "views: wrote $views_dir/lakebed_det.lef"
}
