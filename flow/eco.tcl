# ECO on the routed database
#
# The ECO runs in two rounds, each a session of its own. The first edits
# 6_final.odb with its SPEF: clock pins over the slew limit, slow nets, the
# bus drivers and setup repair by sizing. Its result is extracted again in a
# session of its own, since extraction drops the router's patches, and the
# second round repairs slew, setup and hold on the extracted database, where
# the changed clock and data nets have their real wires. Each round ends before
# the detailed route, which flow/eco_route.sh runs in sessions of its own.

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_corner_libraries
set eco_round $::env(ECO_ROUND)
set eco_input $::env(ECO_INPUT)
set eco_spef $::env(ECO_SPEF)
set eco_unrouted $::env(ECO_UNROUTED)
read_db $eco_input
read_tree_constraints

# Read the extracted parasitics
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef

proc report_eco {label} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set log [utl::redirectStringEnd]
    set slew_misses [regexp -all {\(VIOLATED\)} $log]
    puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew misses" $label \
        [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [corner_slack ff min] $slew_misses]
}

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

# The repair runs in both rounds: the first judges the routed wires of
# 6_final, and the second the extracted wires of the first round's changes,
# since a driver sized up on the old wires can still miss the limit once its
# net is routed again. Nets split in a round get buffers named after
# split_prefix, so that the two rounds' buffers keep distinct names.
proc repair_slew {split_prefix} {
    global block
    set slew_target 300
    set_max_transition $slew_target [current_design]
    set strongest {}
    # The steps repeat until no driver changes, since a driver that reaches the
    # strongest of its family only in the last step must still be found there
    # to have its net split below.
    for {set round 1} {$round <= 8} {incr round} {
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
            -buffer_name ${split_prefix}_$split -net_name ${split_prefix}_net_$split
        puts [format "eco: %s split, %d of %d loads behind %s at (%.1f, %.1f)" \
            $net_name [llength $far] [llength $loads] ${split_prefix}_$split {*}$location]
    }

    # Restore the sign-off limit
    set_max_transition 320 [current_design]
}

report_eco "round $eco_round, before"

# Record the cells as routed
set block [ord::get_db_block]
set routed_masters {}
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route
remove_fillers
global_route -start_incremental
set clock_moved {}
set clock_nets {}

if {$eco_round == 1} {
    # Mend the register clock pins over the slew limit
    # Sign-off holds register clock pins to 60 ps at TT, and two faults of the
    # built tree exceeded it: a leaf buffer that the tree builder placed some
    # 40 um from its registers, and a register hung on a net that drives the
    # next level of the tree, which clocks it a buffer earlier than its
    # neighbours. A leaf buffer moves to the centre of its registers. A register
    # on an upper net takes the leaf net of the nearest buffer on that net, so
    # that it is clocked like its neighbours. The trigger of 60 ps at SS is some
    # 55 ps at TT.
    set clock_slew_trigger 60
    set clock_over {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match SDF* $master_name] && ![string match DFF* $master_name]} {
            continue
        }
        set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/CLK"]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew_trigger} {
            lappend clock_over [list $inst $slew]
        }
    }
    proc is_register_clock {iterm} {
        set master_name [[[$iterm getInst] getMaster] getName]
        return [expr {[string match SDF* $master_name] || [string match DFF* $master_name] \
            || [string match fakeram* $master_name]}]
    }
    # The tree builder's dummy loads are inverters whose outputs drive no net
    proc is_dummy_load {inst} {
        if {![single_stage $inst]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return 0
            }
        }
        return 1
    }
    foreach entry $clock_over {
        lassign $entry inst slew
        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            utl::error FLW 91 "clock net [$net getName] of [$inst getName] has no driver"
        }
        set buffers {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_register_clock $iterm] && [single_stage $load] && ![is_dummy_load $load]} {
                lappend buffers $load
            }
        }
        if {[llength $buffers] > 0} {
            # A register on an upper net: take the nearest buffer's leaf net
            lassign [$inst getLocation] x y
            set nearest ""
            foreach buffer $buffers {
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $buffer
                    set nearest_distance $distance
                }
            }
            set leaf_net NULL
            foreach iterm [$nearest getITerms] {
                if {[$iterm isOutputSignal]} {
                    set leaf_net [$iterm getNet]
                }
            }
            $clock_iterm disconnect
            $clock_iterm connect $leaf_net
            lappend clock_nets $net $leaf_net
            puts [format "eco: [$inst getName] (%.1f ps at SS) moved from [$net getName] to [$leaf_net getName]" $slew]
            continue
        }
        set driver_inst [$driver getInst]
        if {[lsearch -exact $clock_moved $driver_inst] >= 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_register_clock $iterm] && ![is_dummy_load [$iterm getInst]]} {
                utl::error FLW 92 "clock net [$net getName] over the trigger drives [[$iterm getInst] getName], which is not a register"
            }
        }
        # A leaf buffer: move it to the centre of its registers
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        lassign [$driver_inst getLocation] old_x old_y
        set new_x [expr {$sum_x / $loads}]
        set new_y [expr {$sum_y / $loads}]
        $driver_inst setPlacementStatus PLACED
        $driver_inst setLocation $new_x $new_y
        lappend clock_moved $driver_inst
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "eco: [$driver_inst getName] (%.1f ps at SS at [$inst getName]) moved from (%.1f, %.1f) to (%.1f, %.1f), the centre of its %d registers" \
            $slew [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
            [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] $loads]
    }
    puts "eco: [llength $clock_over] register clock pins over $clock_slew_trigger ps at SS, [llength $clock_moved] leaf buffers moved"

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

    repair_slew eco_split

    # Repair setup by sizing
    # Buffering and cloning are left out, so no net outside the repaired cones
    # is split and rerouted. The margin covers the few picoseconds that the
    # rerouted nets lost after extraction in earlier rounds.
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -max_utilization $max_utilization_repair

    report_eco "round 1, after the edits, before legalization"

} else {
    # Repair what the first round left
    # The first round's edits were judged on the old wires of the nets they
    # changed. On the extracted wires of the first round, slew is repaired as
    # in the first round, setup by sizing, and hold with a margin by delay
    # buffers. In the build of 8269cab, whose second round repaired only setup
    # and hold, a scan-enable net whose driver the first round had sized up to
    # BUFx24 met the 300 ps target on its old wires and read 327.1 ps at SS
    # once routed again.
    # The hold margin is 12 ps, because flat timing of a top that holds the
    # block can read hold inside it a few picoseconds worse than the block alone.
    repair_slew eco2_split
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -max_utilization $max_utilization_repair
    repair_timing -hold -hold_margin 12 -max_utilization $max_utilization_repair
    report_eco "round 2, after the repairs, before legalization"
}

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

# Route the changes, if any
set changed $clock_moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed] > 0} {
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
    foreach net $clock_nets {
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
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

    # Make the global routes of the changed nets
    # The incremental route may leave a track of overflow in a tile, as the
    # second round did on M2 in the build of 5b896cc (one track, 52 nets
    # rerouted). It goes on to the detailed route, whose markers the round
    # reports and sign-off judges.
    set congestion_report $build_dir/7_${eco_round}_congestion.rpt
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    set route_needed 1

} else {
    global_route -end_incremental
    set route_needed 0
    puts "eco: nothing to route in round $eco_round"
}

# Hand the detailed route to sessions of its own
# flow/eco_route.sh routes the database written here, each attempt in a new
# session: after a route stopped by DRT-1231, a second route in the same
# session began with 24,205 violations against 2,807 in the first
# (runs/release_1_1.rst, section Build of f4cface).
write_db $eco_unrouted
set route_flag [open $eco_unrouted.route w]
puts $route_flag $route_needed
close $route_flag
puts "eco: round $eco_round wrote $eco_unrouted for the detailed route"
