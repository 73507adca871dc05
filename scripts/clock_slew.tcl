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

# Take the tightest clock-path limit of the mode
set limit {}
foreach sdc $sdc_files {
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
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
if {$limit eq ""} {
    puts "clock_slew: $mode sets no clock-path slew limit"
    exit 0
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
    read_sdc $sdc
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
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pins $source
        lappend queue [get_nets [get_full_name $source]]
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach load [get_pins -quiet -of_objects [lindex $queue $next] -filter "direction==input"] {
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^(SDF|DFF|fakeram)} [get_property $cell ref_name]]} {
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

# Compare the slew at every tree pin with the limit
if {[llength $pins] == 0} {
    puts "clock_slew: FAIL, $mode at $corner finds no clock-network pins"
    exit 1
}
set worst 0
set worst_pin ""
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
set summary [format "%s at %s, %d clock-tree pins, worst %.1f ps at %s, %d over the %s ps limit" \
    $mode $corner [llength $pins] $worst $worst_pin $over $limit]
if {$over > 0} {
    puts "clock_slew: FAIL, $summary"
    exit 1
}
puts "clock_slew: $summary"
