# Timing setup shared by the stages

# The kit's Liberty files put timing groups on output pins, which STA reports
# once per group and ignores.
proc read_libraries {} {
    suppress_message STA 1212
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Read the SDC and stop on any STA warning, so that a constraint whose
# objects are missing from the netlist fails the stage.
proc read_constraints {} {
    source $::rc_script
    foreach sdc $::sdc_files {
        utl::teeStringBegin
        set failed [catch {read_sdc $sdc} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            utl::error FLW 1 "$sdc: $message"
        }
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} {
            utl::error FLW 2 "$sdc: $line"
        }
    }
}

# Stop when an endpoint has no timing constraint. check_setup also lists the
# reset synchronizer inputs, whose only bound is the set_max_delay from a
# port without input delay, so an endpoint passes when a constrained path
# reaches it.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set problems 0
    foreach line [split $log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
            continue
        }
        set pin [get_pins -quiet $line]
        if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
            puts "unconstrained: $line"
            incr problems
        }
    }
    if {$problems > 0} {
        utl::error FLW 3 "check_setup found $problems problems"
    }
}
