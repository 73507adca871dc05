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

# Move each clock gate to its registers
# Where placement leaves a gate, it drives the root of its subtree through up
# to 60 um of wire, and an ICGx1 there reached 280 ps of slew at SS. Each gate
# goes to the centre of the registers that it clocks and is sized to ICGx4.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
    }
    $inst swapMaster $gate_master
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    puts [format "cts: %s at the centre of its %d registers" [$inst getName] $loads]
}
detailed_placement

# Build the trees
# The platform estimates clock wires at 51 ohm/um, but the trunks run on M5
# at 19, so the estimate follows M5. Leaf clusters of 12 flops within 20 um
# took the skew at SS from 91 to 57 ps against the default clustering.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_max_diameter 40 \
    -distance_between_buffers 50 \
    -repair_clock_nets

# Find whether a buffer chain leads back to a net
proc fed_from {net root} {
    while {$net ne "NULL"} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![single_stage [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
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
            lappend leaves [list [$driver getInst] [[[$driver getInst] findITerm A] getNet] [pin_location $driver]]
            break
        }
    }
}
set macro_buffer [[ord::get_db] findMaster $clock_buffer]
dict for {name root} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_location $pin] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_buffer parent location
        if {![fed_from $parent $root]} {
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

# Split the clock nets that spread too far
# The builder stops its H-tree at 15 sinks a branch, so one branch buffer of
# the ungated tree drives leaves along both pass-through bands. Each net whose
# slowest load is over the build target at SS is split in two by location,
# each half behind a buffer at its centre, until every load is within it.
# Estimate the wires again and time the whole design, because a query on
# one pin after a netlist change can return the slew from before it
proc update_estimates {} {
    estimate_parasitics -placement
    corner_slack ss max
}

proc load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc split_net {net index} {
    set block [ord::get_db_block]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [concat $iterm [pin_location $iterm]]
        }
    }

    # Cut along the longer side of the loads' box, at the median
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set parts [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]

    # Put a lone far load behind one buffer halfway from the driver
    if {[llength $points] == 1} {
        lassign [pin_location [driver_of $net]] x y
        set parts [list [list [concat [lindex $points 0 0] $x $y] [lindex $points 0]]]
    }
    set buffer_master [[ord::get_db] findMaster $::clock_buffer]
    foreach part $parts side {0 1} {
        if {$part eq ""} {
            break
        }
        set x 0
        set y 0
        foreach point $part {
            incr x [lindex $point 1]
            incr y [lindex $point 2]
        }
        set x [expr {$x / [llength $part]}]
        set y [expr {$y / [llength $part]}]
        set name clkbuf_split_${index}_$side
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clknet_split_${index}_$side]
        $branch setSigType CLOCK
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    }
}

# Find where a clock net sits in its tree: the net that its buffer chain
# starts from and the number of buffers between
proc tree_position {net} {
    set depth 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![single_stage [$driver getInst]] || [string match *_entry_buf [[$driver getInst] getName]]} {
            return [list [$net getName] $depth]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
}

# Split every net at the depth of one that is over, so that each branch of a
# subtree keeps the same number of stages
set split_count 0
for {set round 1} {$round <= 4} {incr round} {
    set positions {}
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL" || ![single_stage [[driver_of $net] getInst]]} {
            continue
        }
        set position [tree_position $net]
        dict lappend positions $position $net
        if {[load_slew $net] > $clock_slew_target} {
            dict set over $position 1
        }
    }
    if {[dict size $over] == 0} {
        break
    }
    foreach position [dict keys $over] {
        foreach net [dict get $positions $position] {
            puts [format "cts: round %d, split %s (%d stages below %s), %d loads, slowest load %.1f ps" $round \
                [$net getName] [lindex $position 1] [lindex $position 0] [llength [$net getITerms]] [load_slew $net]]
            split_net $net $split_count
            incr split_count
        }
    }
    detailed_placement
    update_estimates
}
puts "cts: $split_count clock nets split"

# Centre the ungated registers on the mean arrival
# The builder delays the ungated tree to match the gated ones through a
# chain of delay buffers at its root, sized for the tree before the splits.
# Buffers of that chain are taken out while the ungated registers arrive
# later than the mean of all registers by more than half a buffer delay.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

proc ungated_offset {} {
    lassign [::clock_arrival::measure clk] name pins means
    set total 0.0
    set count 0
    dict for {pin corners} $pins {
        if {[gate_of [sta::sta_to_db_inst [$pin instance]]] eq ""} {
            set total [expr {$total + [dict get $corners ss]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 61 "no ungated register on clk"
    }
    return [sta::time_sta_ui [expr {$total / $count - [dict get $means ss]}]]
}

for {set removed 0} {$removed < 8} {incr removed} {
    set offset [ungated_offset]
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]] && [[[$inst findITerm A] getNet] getName] eq "clk_entry"} {
            lappend chain $inst
        }
    }
    if {[llength $chain] != 1} {
        break
    }
    set first [lindex $chain 0]
    set delay [expr {[get_property [get_pins [$first getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
    puts [format "cts: ungated registers %+.1f ps from the mean, delay buffer %s %.1f ps" $offset [$first getName] $delay]
    if {$offset < $delay / 2} {
        break
    }
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    update_estimates
}
puts [format "cts: %d delay buffers taken out, ungated registers %+.1f ps from the mean" $removed [ungated_offset]]

# Space the long clock nets
# The builder gives its double-spacing rule to the root net of each tree
# only. A band net of the ungated tree still spans up to 100 um and clocks
# port registers, so every clock net whose pins span more than 60 um
# (half-perimeter) gets the same rule.
set spacing_rule [[$block findNet clk_entry] getNonDefaultRule]
if {$spacing_rule eq "NULL"} {
    utl::error FLW 62 "the clk trunk has no non-default rule to copy"
}
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 60.0} {
        $net setNonDefaultRule $spacing_rule
        incr spaced
        puts [format "cts: %s spans %.1f um, double spacing" [$net getName] $span]
    }
}
puts "cts: $spaced more clock nets with double spacing"

proc report_tree {label} {
    puts "cts: $label"
    puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        [corner_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [corner_slack ff min]]
}
report_tree "after the tree"

# Report the worst slews on the clock network
proc report_clock_slew {} {
    set pins {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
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
                set net [get_nets -quiet -of_objects $output]
                if {$net ne "" && $net ne "NULL"} {
                    lappend queue $net
                }
            }
        }
    }
    set ranked {}
    foreach pin $pins {
        lappend ranked [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set over 0
    foreach entry $ranked {
        if {[lindex $entry 0] > $::clock_slew_target} {
            incr over
        }
    }
    puts [format "cts: %d clock-network pins, %d over %.0f ps, worst:" [llength $ranked] $over $::clock_slew_target]
    foreach entry [lrange $ranked 0 7] {
        puts [format "cts:   %6.1f ps  %s" {*}$entry]
    }
}
report_clock_slew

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
report_clock_slew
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
