# Clock-pin slew of the views

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read one corner's libraries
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

# Read the functional constraints with their input drivers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_case.sdc

# Write the slew that the driver gives each clock pin
set out_file $views_dir/clock_pins_$corner.txt
set out [open $out_file w]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set pin [sta::find_pin [get_full_name $source]]
        set slews {}
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || $value <= 0} {
                utl::error FLW 104 "no $property at the clock pin [get_full_name $source]"
            }
            lappend slews [format %.3f $value]
        }
        puts $out "[get_full_name $source] $slews"
        puts "views: [get_full_name $source] slew at $corner (max rise, max fall, min rise, min fall) $slews ps"
    }
}
close $out

# Write the resolved SDC of the functional mode once
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views_dir/lakebed_det_func.sdc
    puts "views: wrote $views_dir/lakebed_det_func.sdc"
}
