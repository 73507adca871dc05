# ECO on the routed database

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_corner_libraries
read_db $build_dir/6_final.odb
read_tree_constraints

# Read the extracted parasitics
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

proc report_eco {label} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set log [utl::redirectStringEnd]
    set slew_misses [regexp -all {\(VIOLATED\)} $log]
    puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew misses" $label \
        [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [corner_slack ff min] $slew_misses]
}

report_eco "before"

# Record the cells as routed
set block [ord::get_db_block]
set routed_masters {}
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route
remove_fillers
global_route -start_incremental

# Upsize the pass-through bus drivers
# The stage-one flops have only QN, so each bus net is driven by an INVx1.
# Those inverters are sized up, since the bus must cross the ACS and
# coefficient registers without a repeater.
set bus_driver_cell INVx4_ASAP7_75t_R
set bus_drivers 0
foreach net [$block getNets] {
    if {![string match {u_passthru.stage1_q*} [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    replace_cell [[$driver getInst] getName] $bus_driver_cell
    incr bus_drivers
}
puts "eco: $bus_drivers pass-through drivers set to $bus_driver_cell"

# Upsize the drivers of slow nets
# A few OR3x1 cells drive nets of 70 um through placement buffers and miss
# the 320 ps slew limit after extraction. Each driver of a pin over 300 ps
# at SS or FF takes the next drive strength of its family and Vt, so the limit
# holds with some margin after the changed nets are extracted again.
proc stronger_master {master_name} {
    if {![regexp {^(.+)x([0-9p]+)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive vt]} {
        return ""
    }
    set drive [string map {p .} $drive]
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${family}x(\[0-9p\]+)_ASAP7_75t_${vt}\$" $name -> other]} {
                continue
            }
            if {[string match *xp* $name] || [string match *x1p* $name]} {
                continue
            }
            set other [string map {p .} $other]
            if {$other > $drive && ($best eq "" || $other < $best_drive)} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

set slew_target 300
set_max_transition $slew_target [current_design]
set strongest {}
for {set round 1} {$round <= 3} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set log [utl::redirectStringEnd]
    set upsized {}
    foreach line [split $log "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $pin_name]]
        set driver [driver_of [$block findNet [get_full_name $net]]]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $upsized $inst] >= 0 || [dict exists $strongest [get_full_name $net]]} {
            continue
        }
        set stronger [stronger_master [[$inst getMaster] getName]]
        if {$stronger eq ""} {
            puts "eco: [$inst getName] ([[$inst getMaster] getName]) is the strongest of its family, for $pin_name"
            dict set strongest [get_full_name $net] $inst
            continue
        }
        puts "eco: [$inst getName] [[$inst getMaster] getName] to $stronger for $pin_name"
        replace_cell [$inst getName] $stronger
        lappend upsized $inst
    }
    if {[llength $upsized] == 0} {
        break
    }
}

# Split the nets that the strongest driver cannot carry
# Such a net is long, such as a scan-enable branch across the bus, so its
# loads beyond the median distance from the driver get a buffer of their own,
# placed at their centre.
set split_buffer BUFx12f_ASAP7_75t_R
set split 0
dict for {net_name driver_inst} $strongest {
    lassign [$driver_inst getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    if {[llength $far] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set far_pins {}
    foreach load $far {
        lassign $load distance x y pin
        incr sum_x $x
        incr sum_y $y
        lappend far_pins $pin
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    incr split
    insert_buffer -buffer_cell $split_buffer -load_pins $far_pins -location $location \
        -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts [format "eco: %s split, %d of %d loads behind eco_split_%d at (%.1f, %.1f)" \
        $net_name [llength $far] [llength $loads] $split {*}$location]
}

# Restore the sign-off limit
set_max_transition 320 [current_design]

# Repair setup by sizing
# Buffering and cloning are left out, so no net outside the repaired cones
# is split and rerouted. The margin covers the few picoseconds that the
# rerouted nets lost after extraction in earlier rounds.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -max_utilization $max_utilization_repair

# Delay the scan input of chain 0
# scan_in[0] reaches its first flop through one port buffer and misses hold
# at FF by a few picoseconds, so one more buffer is put in front of SI.
set first_flop [$block findInst {u_reg_port.request_wdata\[0\]$_DFF_P_}]
set scan_net [[$first_flop findITerm SI] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$scan_net getName] \
    -buffer_name eco_scan_in_0_hold -net_name eco_scan_in_0_delayed

report_eco "after the edits, before legalization"

# Check the SLVT share
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master_name] && ![string match TAPCELL* $master_name]} {
        incr cells
        if {[string match *_SL $master_name]} {
            incr slvt
        }
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "eco: SLVT %d of %d standard cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share >= 28.0} {
    utl::error FLW 90 [format "SLVT share %.1f%% is not under 28%%" $slvt_share]
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $changed {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of the changed nets
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: removed the wires of $destroyed of [llength $touched] nets"

# Route the changed nets
set congestion_report $build_dir/7_1_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $build_dir/7_1_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Fill the rows
filler_placement {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Report
report_design_area
set violations 0
set drc [open $build_dir/7_1_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "eco: $violations DRC violations left by the router"

write_db $build_dir/7_1_eco.odb
puts "eco: wrote $build_dir/7_1_eco.odb"
