# Placement

source flow/settings.tcl
source flow/timing.tcl

read_libraries
read_db $build_dir/2_pdn.odb
read_constraints
check_constrained

set block [ord::get_db_block]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Fence the bus cells with their flops
# Port buffers and the inverters after the QN-only flops join the pass-through
# groups, so the whole of each stage sits in its band. The net into each
# stage-two flop is left alone, because it crosses the block unbuffered.
proc single_stage {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follow buffers and inverters downstream of a net, up to the next flop or port.
proc cells_after {net} {
    set found {}
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [single_stage $inst]} {
                lappend found $inst
                set next [output_net $inst]
            }
        }
        set net $next
    }
    return $found
}

# Follow buffers and inverters upstream of a net, back to the driving flop or port.
proc cells_before {net} {
    set found {}
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [single_stage $inst]} {
                lappend found $inst
                set next [input_net $inst]
            }
        }
        set net $next
    }
    return $found
}

set crossing_nets {}
foreach name {passthru_stage1 passthru_stage2} {
    set group [$block findGroup $name]
    set added 0
    foreach flop [$group getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} {
            continue
        }
        if {$name eq "passthru_stage2"} {
            set cells [cells_after [[$flop findITerm QN] getNet]]
            lappend crossing_nets [[$flop findITerm D] getNet]
        } else {
            set cells [concat \
                [cells_before [[$flop findITerm D] getNet]] \
                [cells_after [[$flop findITerm QN] getNet]]]
        }
        foreach inst $cells {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
    }
    puts "place: $name takes $added port buffers and inverters"
}
foreach net $crossing_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "place: [llength $crossing_nets] crossing nets kept unbuffered"

# Global placement
# The global placer counts the soft channel blockages into the free area of
# every region and then diverges, even on an empty one. The pass-through
# regions are therefore taken out for this step, made again from their
# saved boxes, and their cells moved into the bands and legalized there.
set saved {}
foreach name {passthru_stage1 passthru_stage2} {
    set group [$block findGroup $name]
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    dict set saved $name [list [$region getRegionType] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

global_placement -timing_driven -density $place_density

proc move_into {inst x1 y1 x2 y2} {
    lassign [$inst getLocation] x y
    set x [expr {max($x1, min($x, $x2 - [[$inst getMaster] getWidth]))}]
    set y [expr {max($y1, min($y, $y2 - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
}

dict for {name fields} $saved {
    lassign $fields type box insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
        move_into $inst {*}$box
    }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_utilization $max_utilization_repair

# Legalize
detailed_placement
check_placement -verbose

# Repair setup
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization_repair -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement
check_constrained

# Report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_design_area
report_cell_usage
set placed 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match TAPCELL* $master_name]} {
        continue
    }
    incr placed
    if {[string match *_ASAP7_75t_* $master_name]} {
        incr cells
        if {[string match *_SL $master_name]} {
            incr slvt
        }
    }
}
puts "place: $placed cells without taps"
puts [format "place: SLVT %d of %d standard cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/3_place.odb
puts "place: wrote $build_dir/3_place.odb"
