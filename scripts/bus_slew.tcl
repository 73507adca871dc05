# Pass-through bus slew

set odb $::env(SCRIPTS_ODB)
set spef $::env(SCRIPTS_SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set bus_width 144
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        puts "bus_slew: FAIL, no file $file"
        exit 1
    }
}

# Read the slow corner's views
# The review judges the crossing at SS, the slowest corner.
# The FF corner ships two SIMPLE RVT libraries, and the oldest is the one the platform uses.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
puts "bus_slew: reading $odb"
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_case.sdc
puts "bus_slew: reading $spef"
read_spef $spef

# Find the bus crossing nets
# Each stage-one flop drives its crossing net through an inverter, because
# the scan flop has only QN.
set bus_nets [get_nets -quiet {u_passthru.stage1_q[*]}]
if {[llength $bus_nets] != $bus_width} {
    puts "bus_slew: FAIL, found [llength $bus_nets] crossing nets u_passthru.stage1_q\[*\], not $bus_width"
    exit 1
}

# Require extracted parasitics on every crossing net
# OpenSTA lists the driver pin of each net without parasitics.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated_drivers {}
set listed 0
set sections 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
        incr listed $count
        incr sections
    } elseif {$name ne ""} {
        dict set unannotated_drivers $name 1
    }
}
if {$sections != 2 || [dict size $unannotated_drivers] != $listed} {
    puts "bus_slew: FAIL, the parasitic annotation report was not understood"
    exit 1
}
set unannotated 0
foreach net $bus_nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "bus_slew: FAIL, [get_full_name $net] has [llength $drivers] drivers"
        exit 1
    }
    if {[dict exists $unannotated_drivers [get_full_name $drivers]]} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    puts "bus_slew: FAIL, $unannotated of the $bus_width crossing nets have no parasitics in $spef"
    exit 1
}

# Read the slew at every load of every crossing net
set worst 0.0
set worst_pin ""
set loads 0
foreach net $bus_nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        incr loads
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$loads < $bus_width} {
    puts "bus_slew: FAIL, only $loads loads on the $bus_width crossing nets"
    exit 1
}
puts [format "bus_slew: PASS, %d loads on the %d crossing nets after extraction, worst %.1f ps at SS at %s" \
    $loads $bus_width $worst $worst_pin]
