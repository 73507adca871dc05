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

# Write the nominal mean clock arrival at the registers
# The model's clock arcs are later moved by the difference between this
# arrival and the top's, which the specification's driver meets at a lumped
# pin load instead of the port's wire.
unset_timing_derate
set arrival_file $views_dir/clock_arrival_$corner.txt
set arrival_out [open $arrival_file w]
foreach clock [all_clocks] {
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
        utl::error FLW 108 "no register clock pins of [get_name $clock]"
    }
    set late 0.0
    set early 0.0
    foreach sink $sinks {
        set late [expr {$late + [get_property $sink arrival_max_rise]}]
        set early [expr {$early + [get_property $sink arrival_min_rise]}]
    }
    set count [llength $sinks]
    puts $arrival_out [format "%s %.3f %.3f %d" [get_name $clock] [expr {$late / $count}] [expr {$early / $count}] $count]
    puts [format "views: %s mean nominal arrival at %d register clock pins at %s, late %.3f ps, early %.3f ps" \
        [get_name $clock] $count $corner [expr {$late / $count}] [expr {$early / $count}]]
}
close $arrival_out
