# Clock tree

source flow/settings.tcl
source flow/timing.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_corner_libraries
read_db $build_dir/3_chains.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# Left on, the builder gives the macros a tree of their own that arrives well
# ahead of the flops, and hold repair then pays for the difference.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set macro_clocks [$inst getName] [$pin getNet]
        $pin disconnect
    }
}
puts "cts: [dict size $macro_clocks] SRAM clock pins taken off the tree"

# Build the trees
# The platform estimates clock wires at 51 ohm/um, but the trunks run on M5
# at 19, so the estimate follows M5. Leaf clusters of 12 flops within 20 um
# took the skew at SS from 91 to 57 ps against the default clustering.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -repair_clock_nets

# Find the net that a buffer chain starts from
proc chain_start {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![single_stage [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a BUFx12 beside its clock pin, driven from the net ahead of
# the nearest leaf buffer that clocks flops from the same source, so the
# macro sees about the insertion delay of the flops around it. A BUFx4 there
# came about 60 ps late at SS, because the pin loads 25 fF.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![single_stage [$driver getInst]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list [$driver getInst] [chain_start $net] [pin_location $driver]]
            break
        }
    }
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
dict for {name root} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_location $pin] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_buffer start location
        if {$start ne $root} {
            continue
        }
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 60 "no leaf of [$root getName] for $name"
    }
    set parent [[$best findITerm A] getNet]
    set label [string map {. _} $name]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_$label]
    $buffer setLocation [expr {$x - [$macro_buffer getWidth]}] [expr {$y - [$macro_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_$label]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s/clk from %s, ahead of %s, %.1f um away" \
        $name [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Time the built tree
read_tree_constraints
estimate_parasitics -placement

proc report_tree {label} {
    puts "cts: $label"
    puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [corner_slack ff min]]
}
report_tree "after the tree"

# Repair setup, then hold at the fast corner with margin
repair_timing -setup -skip_pin_swap -max_utilization $max_utilization_repair
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization_repair
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"

# Report
estimate_parasitics -placement
report_tree "after repair"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_design_area

# Compare the registers, port registers and SRAMs with the mean arrival
# Skew is taken over register clock pins only, because the clock gates sit
# earlier in the tree by design.
set port_registers {}
foreach pin [concat \
    [get_fanout -from [get_ports {smp_* rdb_in* reg_req reg_write reg_addr* reg_wdata*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dec_* rdb_out* reg_ack reg_rdata*}] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
        dict set port_registers [get_full_name $inst] 1
    }
}
foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set earliest {}
        set latest {}
        set port_offset 0.0
        dict for {pin corners} $pins {
            set arrival [dict get $corners $corner]
            set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
            set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
            }
        }
        puts [format "cts: %s at %s, insertion delay %.1f ps (mean), %.1f to %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean" \
            $clock $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] \
            [sta::time_sta_ui [expr {$latest - $earliest}]] [sta::time_sta_ui $port_offset]]
    }
}
foreach name [dict keys $macro_clocks] {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
    dict for {clock corners} $arrivals {
        dict for {corner time} $corners {
            puts [format "cts: %s/clk at %s, arrival %.1f ps" $name $corner [sta::time_sta_ui $time]]
        }
    }
}
