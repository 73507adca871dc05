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
set driver_lines [regexp -all -inline -line {^set_driving_cell .*$} $sdc_text]
set view_sdc $views_dir/${mode}_no_drivers.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text ""]
close $sdc_out
read_sdc $view_sdc
if {$mode eq "func"} {
    read_sdc constraints/func_case.sdc
}

# Give each clock pin the slew of the specification's driver
# The model writer takes a clock pin as an ideal edge, while the driver of
# the limits slows the tree's first buffer by about 28 ps at SS. The slews
# come from flow/view_clock_pins.tcl, which times the block with that driver.
set clock_pins_file $views_dir/clock_pins_$corner.txt
set clock_pins {}
if {$mode eq "func"} {
    set clock_pins_in [open $clock_pins_file]
    foreach line [split [string trim [read $clock_pins_in]] "\n"] {
        lassign $line name max_rise max_fall min_rise min_fall
        if {![string is double -strict $min_fall]} {
            utl::error FLW 105 "unreadable line in $clock_pins_file: $line"
        }
        set_input_transition -rise -max $max_rise [get_ports $name]
        set_input_transition -fall -max $max_fall [get_ports $name]
        set_input_transition -rise -min $min_rise [get_ports $name]
        set_input_transition -fall -min $min_fall [get_ports $name]
        lappend clock_pins $name
        puts "views: clock pin $name slew $max_rise $max_fall $min_rise $min_fall ps"
    }
    close $clock_pins_in
    if {[llength $clock_pins] == 0} {
        utl::error FLW 106 "no clock pins in $clock_pins_file"
    }
}

# Write the timing model
# write_timing_model gives the macro the area of its cells. The model
# takes the die's area instead, which is what the macro occupies. Its raw
# output is kept beside the model, which adds the derate margin to it.
if {$mode eq "func"} {
    set lib_file $views_dir/lakebed_det_$corner.lib
    set early_file $views_dir/lakebed_det_${corner}_early.lib
    set raw_file $views_dir/lakebed_det_${corner}_raw.lib
    write_timing_model -library_name lakebed_det_$corner $raw_file
    set die [ord::get_die_area]
    set die_area [format %.3f [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]]
    set lib_in [open $raw_file]
    set lib_text [read $lib_in]
    close $lib_in
    if {[regsub {(cell \("lakebed_det"\) \{\s*area :) [0-9.]+} $lib_text "\\1 $die_area" lib_text] != 1} {
        utl::error FLW 100 "no cell area in $raw_file"
    }
    set lib_out [open $raw_file w]
    puts -nonewline $lib_out $lib_text
    close $lib_out
    puts "views: wrote $raw_file, area $die_area um2"

    source flow/view_margin.tcl
    puts "views: wrote $lib_file and $early_file with the derate margin"

    # Restore the constraints that the margin step replaced
    foreach port $replaced_ports {
        unset_input_delay [get_ports $port]
        unset_output_delay [get_ports $port]
    }
    read_sdc $view_sdc
    read_sdc constraints/func_case.sdc
}

# Write the abstract and the resolved SDC of shift mode once
# The resolved SDC keeps the input drivers of the block's sign-off. That of
# the functional mode comes from flow/view_clock_pins.tcl, which reads the
# constraints with their drivers, as sign-off does.
if {$corner eq "ss" && $mode eq "shift"} {
    foreach line $driver_lines {
        eval $line
    }
    write_sdc -no_timestamp $views_dir/lakebed_det_$mode.sdc
    puts "views: wrote $views_dir/lakebed_det_$mode.sdc"
}
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/lakebed_det.lef
    source flow/abstract_pins.tcl
    puts "views: wrote $views_dir/lakebed_det.lef"
}
