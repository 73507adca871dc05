# Clock-path slew at one mode and corner

set odb $::env(SCRIPTS_ODB)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_files $::env(SDC_FILES)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![file exists $odb]} {
    puts "clock_slew: FAIL, no database $odb"
    exit 1
}

# Take the tightest clock-path limit and the input driving cell of the mode
set limit {}
set driving_cell {}
foreach sdc $sdc_files {
    if {![file readable $sdc]} {
        puts "clock_slew: FAIL, cannot read SDC $sdc"
        exit 1
    }
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
        regexp {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} $line -> driving_cell
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            continue
        }
        regsub -all {\[[^]]*\]} $line {} bare
        if {![regexp {\s([0-9.]+)(\s|$)} $bare -> value]} {
            puts "clock_slew: FAIL, no value read from $sdc: $line"
            exit 1
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    close $channel
}

# Read the corner's views and the mode
# The FF corner ships two SIMPLE RVT libraries, and the oldest is the one the platform uses.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        puts "clock_slew: FAIL, $mode at $corner cannot read SDC $sdc: $message"
        exit 1
    }
}
set_propagated_clock [all_clocks]

# Extract the wires, or estimate them before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RUN_DIR)/$mode.$corner.spef
    read_spef $::env(RUN_DIR)/$mode.$corner.spef
} else {
    puts "clock_slew: $odb is not routed, so wires are estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Collect the tree from each clock source to the register and macro clock pins
set pins {}
set sinks {}
set queue {}
set seen {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pins $source
        lappend queue [get_nets [get_full_name $source]]
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set name [get_full_name [lindex $queue $next]]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    foreach load [get_pins -quiet -of_objects [lindex $queue $next] -filter "direction==input"] {
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
            lappend sinks $load
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend pins $output
            set net [get_nets -quiet -of_objects $output]
            if {$net ne "" && $net ne "NULL"} {
                lappend queue $net
            }
        }
    }
}
if {[llength $pins] == 0 || [llength $sinks] == 0} {
    puts "clock_slew: FAIL, $mode at $corner finds [llength $pins] clock-network pins and [llength $sinks] register or macro clock pins"
    exit 1
}

# Check that every tree net carries parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare_nets 0
foreach net $queue {
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] [get_ports -quiet -of_objects $net]]
    foreach driver $drivers {
        if {[string first " [get_full_name $driver] " " [string map {"\n" " "} $annotation] "] >= 0} {
            incr bare_nets
            puts "clock_slew: no parasitics, $mode at $corner, net [get_full_name $net] driven by [get_full_name $driver]"
        }
    }
}
if {$bare_nets > 0} {
    puts "clock_slew: FAIL, $mode at $corner has $bare_nets clock-tree nets without parasitics"
    exit 1
}

# Name the net, driver, fanout and wire behind a pin
proc describe_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        set net [get_nets [get_full_name $pin]]
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
        set driver "port [get_full_name $port] (no SDC driving cell)"
        if {$::driving_cell ne ""} {
            set driver "port [get_full_name $port] (SDC driving cell $::driving_cell)"
        }
    } else {
        set output [get_pins -of_objects $net -filter "direction==output"]
        set driver "[get_full_name $output] ([get_property [get_cells -of_objects $output] ref_name])"
    }
    set wire "wire length not reported"
    tee -quiet -variable report [list report_wire_length -net [get_full_name $net] -detailed_route]
    if {[regexp {wire length: ([0-9.]+)um} $report -> length]} {
        set wire "wire $length um"
    }
    return "net [get_full_name $net], driven by $driver, fanout $fanout, $wire"
}

# Rank every tree pin by its slew
set ranked {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "clock_slew: FAIL, $mode at $corner reads no slew at [get_full_name $pin]"
        exit 1
    }
    lappend ranked [list $slew $pin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set over {}
foreach entry $ranked {
    if {$limit ne "" && [lindex $entry 0] > $limit} {
        lappend over $entry
    }
}
puts "Worst clock-tree pins of $mode at $corner"
foreach entry [lrange $ranked 0 9] {
    lassign $entry slew pin
    puts [format "  %6.1f ps  %s, %s" $slew [get_full_name $pin] [describe_driver $pin]]
}

# Report the worst register or macro clock pin beside it
set sink_worst 0
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew >= $sink_worst} {
        set sink_worst $slew
        set sink_pin $pin
    }
}
puts [format "clock_slew: %s at %s, %d register and macro clock pins, worst %.1f ps at %s" \
    $mode $corner [llength $sinks] $sink_worst [get_full_name $sink_pin]]

# Name the nets with pins over the limit, slowest first
set over_nets {}
foreach entry $over {
    set pin [lindex $entry 1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        set net [get_nets [get_full_name $pin]]
    }
    dict lappend over_nets [get_full_name $net] $entry
}
foreach name [lrange [dict keys $over_nets] 0 19] {
    set entries [dict get $over_nets $name]
    lassign [lindex $entries 0] slew pin
    puts [format "clock_slew: over, %s at %s, %d pins on %s, worst %.1f ps at %s" \
        $mode $corner [llength $entries] [describe_driver $pin] $slew [get_full_name $pin]]
}
if {[dict size $over_nets] > 20} {
    puts "clock_slew: over, $mode at $corner, [expr {[dict size $over_nets] - 20}] more nets not listed"
}

# Judge every tree pin against the limit
lassign [lindex $ranked 0] worst worst_pin
set summary [format "%s at %s, %d clock-tree pins, worst %.1f ps at %s, %s" \
    $mode $corner [llength $pins] $worst [get_full_name $worst_pin] [describe_driver $worst_pin]]
if {$limit eq ""} {
    puts "clock_slew: FAIL, $summary, no clock-path limit in $mode"
    exit 1
}
if {[llength $over] > 0} {
    puts "clock_slew: FAIL, $summary, [llength $over] over the $limit ps limit"
    exit 1
}
puts "clock_slew: $summary, 0 over the $limit ps limit"
