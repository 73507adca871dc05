# Corners and constraints after the clock tree

# Read every cell library at SS and FF. The fakeram views are typical only
# and serve both corners. OpenSTA skips a second library of the same name, so
# the fast corner reads a copy of each view renamed in the build folder.
proc read_corner_libraries {} {
    suppress_message STA 1212
    define_corners ss ff
    foreach lib $::slow_libs {
        read_liberty -corner ss $lib
        if {[string match *fakeram* $lib]} {
            set name [file rootname [file tail $lib]]
            set copy $::build_dir/lib/${name}_ff.lib
            file mkdir [file dirname $copy]
            set in [open $lib]
            set text [read $in]
            close $in
            set out [open $copy w]
            puts -nonewline $out [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library(${name}_ff)"]
            close $out
            read_liberty -corner ff $copy
        } else {
            read_liberty -corner ff [string map {_SS_ _FF_} $lib]
        }
    }
}

proc corner_slack {corner side} {
    return [sta::worst_slack -scene $corner -$side]
}

# Read the constraints against the built tree
# The platform's RC script resets the clock wire estimate, so it is set to M5
# again, where the trunks run. scan_en is left free in the flow so that hold
# is repaired on the shift paths, but its clk budget then counts the clk
# insertion delay into the one-period bound on the reg_clk crossing. The
# flow drops that crossing, because scan_en is static in both modes and held
# by case analysis at sign-off.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer M5
    set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}
