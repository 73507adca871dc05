# Floorplan and scan check

source flow/settings.tcl
source flow/netlist.tcl

set database $build_dir/3_chains.odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
puts "check_floorplan: $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set tolerance 1

# Outline
# The core and die are the frozen outline of the specification, section
# Floorplan.
set core_ok [expr {abs([$core dx] - round($core_width * $dbu)) <= $tolerance
                   && abs([$core dy] - round($core_height * $dbu)) <= $tolerance
                   && abs([$core xMin] - [$die xMin] - round($die_margin_x * $dbu)) <= $tolerance
                   && abs([$core yMin] - [$die yMin] - round($die_margin_y * $dbu)) <= $tolerance}]
set die_ok [expr {abs([$die dx] - round(($core_width + 2 * $die_margin_x) * $dbu)) <= $tolerance
                  && abs([$die dy] - round(($core_height + 2 * $die_margin_y) * $dbu)) <= $tolerance}]
result outline [expr {$core_ok && $die_ok}] \
    [format "core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um, frozen core %.3f x %.3f um" \
        [um [$core dx]] [um [$core dy]] [expr {double([$core dx]) / [$core dy]}] \
        [um [$die dx]] [um [$die dy]] $core_width $core_height]

# Report the utilization at floorplan
# The floorplan stage stores its figure in the database. The frozen core
# makes it follow the synthesized area, so it is reported and not judged.
set recorded [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$recorded eq "NULL"} {
    result utilization 0 "no floorplan figure in the database"
} else {
    puts [format "check_floorplan: utilization %.1f%% at floorplan in the frozen core" [$recorded getValue]]
}

# Macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [concat [macros_of $decision_macro] [macros_of $seed_macro]]
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result macro_legal/$name [expr {
        [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
        [$box xMin] >= $core_left && [$box xMax] <= $core_right &&
        [$box yMin] >= $core_bottom && [$box yMax] <= $core_top &&
        [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [format "%s at (%.3f, %.3f), %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            result macro_overlap/$name 0 "overlaps [$other getName]"
        }
    }
}

# The fakeram pins sit on the west edge of the master, so in each pair the
# west bank must be MY and the east bank R0 for both to face the channel.
proc check_pair {label west east flush_y} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [expr {[$east_box xMin] - [$west_box xMax]}]
    set ok [expr {
        [$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
        $channel >= 10 * $::dbu &&
        ($flush_y eq "north" ? [$west_box yMax] == $::core_top && [$east_box yMax] == $::core_top
                             : [$west_box yMin] == $::core_bottom && [$east_box yMin] == $::core_bottom)}]
    result pair/$label $ok [format "%s %s and %s %s, channel %.2f um, flush %s" \
        [$west getName] [$west getOrient] [$east getName] [$east getOrient] [um $channel] $flush_y]
    return [list [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
}

# Split the decision banks into the two eastern pairs
set decision_banks [macros_of $decision_macro]
set seed_banks [macros_of $seed_macro]
set channels {}
if {[llength $decision_banks] == 4 && [llength $seed_banks] == 2} {
    set core_middle [expr {($core_top + $core_bottom) / 2}]
    foreach side {north south} {
        set pair {}
        foreach inst $decision_banks {
            set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
            if {($middle > $core_middle) == ($side eq "north")} {
                lappend pair $inst
            }
        }
        set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
        if {[llength $pair] != 2} {
            result pair/decision_$side 0 "[llength $pair] banks on the $side side"
            continue
        }
        lassign $pair west east
        result corner/decision_$side [expr {[[$east getBBox] xMax] == $core_right}] \
            "east bank flush with the east core edge"
        lappend channels [check_pair decision_$side $west $east $side]
    }
    set seed_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $seed_banks]
    lassign $seed_banks west east
    result corner/seed [expr {[[$west getBBox] xMin] == $core_left}] "west seed bank flush with the west core edge"
    lappend channels [check_pair seed $west $east north]
}

# Channel blockages
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 &&
            [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    result blockage/[format "%.1f_%.1f" [um $x1] [um $y1]] $covered \
        [format "soft blockage over the channel %.2f..%.2f x %.2f..%.2f um" [um $x1] [um $x2] [um $y1] [um $y2]]
}

# Pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_edge {name} {
    set box [pin_box $name]
    if {$box eq ""} {
        return none
    }
    lassign $box x1 y1 x2 y2
    set die [[ord::get_db_block] getDieArea]
    if {$x1 == [$die xMin]} {
        return west
    } elseif {$x2 == [$die xMax]} {
        return east
    } elseif {$y2 == [$die yMax]} {
        return north
    } elseif {$y1 == [$die yMin]} {
        return south
    }
    return inside
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

set expected_edges {
    smp_* west  clk west  rst_n west  scan_en west  scan_in* west
    dec_* east  scan_out* east
    rdb_in* north  rdb_out* south  reg_* south
}
foreach {pattern edge} $expected_edges {
    set wrong {}
    set names [ports_matching $pattern]
    foreach name $names {
        if {[pin_edge $name] ne $edge} {
            lappend wrong "$name on [pin_edge $name]"
        }
    }
    result pins/$pattern [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
        "[llength $names] pins on the $edge edge [lrange $wrong 0 3]"
}

# Samples and clock near the middle of the west edge
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set far {}
foreach name [concat clk rst_n [ports_matching smp_*]] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {abs(($y1 + $y2) / 2 - $die_middle) > [$die dy] / 10} {
        lappend far $name
    }
}
result pins/west_middle [expr {[llength $far] == 0}] "samples, clk and rst_n within a tenth of the height of the middle $far"

# Decision pins between the bank pairs
set between {}
foreach name [ports_matching dec_*] {
    lassign [pin_box $name] x1 y1 x2 y2
    foreach inst $decision_banks {
        set box [$inst getBBox]
        if {$y2 > [$box yMin] && $y1 < [$box yMax]} {
            lappend between $name
        }
    }
}
result pins/dec_between_banks [expr {[llength $between] == 0}] "decision pins clear of the banks $between"

# Bus bit order and alignment
set misplaced {}
set previous -1
set bus_west 0
for {set bit 0} {$bit < 144} {incr bit} {
    set in_box [pin_box "rdb_in\[$bit\]"]
    set out_box [pin_box "rdb_out\[$bit\]"]
    if {$in_box eq "" || $out_box eq ""} {
        lappend misplaced "bit $bit missing"
        continue
    }
    set x [lindex $in_box 0]
    if {$x != [lindex $out_box 0] || $x <= $previous} {
        lappend misplaced "bit $bit"
    }
    if {$bit == 0} {
        set bus_west $x
    }
    set previous $x
}
result pins/bus_order [expr {[llength $misplaced] == 0}] "rdb_out under rdb_in, bit 0 westmost [lrange $misplaced 0 3]"
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $bus_west && [$box xMin] < $previous} {
        result pins/bus_clear 0 "bus pins over [$inst getName]"
    }
}

# Bus centred on the core within one M5 track
set bus_middle [expr {($bus_west + $previous + [lindex [pin_box {rdb_in[0]}] 2] - [lindex [pin_box {rdb_in[0]}] 0]) / 2.0}]
set core_middle [expr {($core_left + $core_right) / 2.0}]
set track [expr {round(0.048 * $dbu)}]
result pins/bus_centre [expr {abs($bus_middle - $core_middle) <= $track}] \
    [format "bus centred at x = %.3f um, core centre %.3f um, %.3f um apart, one track is 0.048 um" \
        [um $bus_middle] [um $core_middle] [um [expr {$bus_middle - $core_middle}]]]

# Clock entry buffers
# Each clock port must load exactly one buffer input, fixed beside its pin.
foreach port {clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    lassign [pin_box $port] x1 y1 x2 y2
    set ok 0
    set detail "$port loads [llength $loads] cell inputs"
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ($x1 + $x2) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ($y1 + $y2) / 2)}]
        set ok [expr {[single_stage $inst] && [$inst getPlacementStatus] in {FIRM LOCKED} && $distance <= 10 * $dbu}]
        set detail [format "%s loads %s (%s, %s) at %.2f um from the pin" $port [$inst getName] \
            [[$inst getMaster] getName] [$inst getPlacementStatus] [um $distance]]
    }
    result clock/entry_$port $ok $detail
}

# Register port west of the bus
set east_most 0
foreach name [ports_matching reg_*] {
    set east_most [expr {max($east_most, [lindex [pin_box $name] 2])}]
}
result pins/register_port [expr {$east_most < $bus_west}] \
    [format "register port pins end at %.2f um, bus starts at %.2f um" [um $east_most] [um $bus_west]]

# Pass-through regions
foreach {name edge pattern} {passthru_stage1 north {u_passthru.stage1_q*} passthru_stage2 south {u_passthru.*}} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        result region/$name 0 "missing"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set at_edge [expr {$edge eq "north" ? [$box yMax] == $core_top : [$box yMin] == $core_bottom}]
    set under_bus [expr {[$box xMin] <= $bus_west && [$box xMax] >= $previous}]
    set flops 0
    set outside 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern $inst_name]} {
            continue
        }
        if {$name eq "passthru_stage2" && [string match {u_passthru.stage1_q*} $inst_name]} {
            continue
        }
        incr flops
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
            [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
            incr outside
        }
    }
    result region/$name [expr {$at_edge && $under_bus && $flops == 144 && $outside == 0}] \
        [format "%.2f..%.2f x %.2f..%.2f um on the %s edge, %d flops, %d outside" \
            [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $edge $flops $outside]
}

# Scan flops
set scan_flops 0
set plain {}
set weak {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master_name]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend plain [$inst getName]
        }
        if {[string match {u_passthru.stage1_q*} [$inst getName]] && [string match SDFHx1* $master_name]} {
            lappend weak [$inst getName]
        }
    }
}
result scan/flops [expr {$scan_flops > 0 && [llength $plain] == 0}] \
    "$scan_flops scan flops, [llength $plain] other registers or open scan pins [lrange $plain 0 3]"
result scan/stage_one_drive [expr {[llength $weak] == 0}] "[llength $weak] stage-one flops below SDFHx2"

# Scan chains
# Each chain is traced from its scan_in port, through any buffers, from
# flop to flop until it reaches its scan_out port.
set chain_limit 1000
set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chain_count
    set flops {}
    set problem ""
    set loads [scan_loads [$bterm getNet]]
    while {$problem eq ""} {
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [llength $flops] flops"
        } elseif {[string match port:* [lindex $loads 0]]} {
            if {[lindex $loads 0] ne "port:scan_out\[$index\]"} {
                set problem "ends on [string range [lindex $loads 0] 5 end]"
            }
            break
        } else {
            set flop [lindex $loads 0]
            if {[dict exists $chained $flop] || [llength $flops] > 2 * $chain_limit} {
                set problem "loops at [$flop getName]"
                break
            }
            dict set chained $flop $index
            lappend flops $flop
            set loads [scan_loads [[$flop findITerm QN] getNet]]
        }
    }
    set domains {}
    foreach flop $flops {
        dict set domains [clock_root [[$flop findITerm CLK] getNet]] 1
    }
    set last [expr {[llength $flops] > 0 ? [[lindex $flops end] getName] : "nothing"}]
    result chain/$index [expr {$problem eq "" && [llength $flops] > 0 && [llength $flops] < $chain_limit &&
        [dict size $domains] == 1 && ![is_sync_first_stage $last]}] \
        "[llength $flops] flops, clocks [dict keys $domains], last $last $problem"
}
result chain/count [expr {$chain_count == 8}] "$chain_count chains"
set unchained {}
foreach flop [scan_flops] {
    if {![dict exists $chained $flop]} {
        lappend unchained [$flop getName]
    }
}
result chain/every_flop [expr {[llength $unchained] == 0}] \
    "[dict size $chained] flops on chains, [llength $unchained] off them [lrange $unchained 0 3]"

# Routing layers
set layer_numbers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7}
set layers_ok [expr {
    [dict exists $layer_numbers $min_routing_layer] &&
    $max_routing_layer eq "M7" && $top_supply_layer eq "M7"}]
result layers/settings $layers_ok "signals $min_routing_layer to $max_routing_layer, supply pins on $top_supply_layer"
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![dict exists $layer_numbers [[$box getTechLayer] getName]]} {
                lappend high [$bterm getName]
            }
        }
    }
}
result layers/pins [expr {[llength $high] == 0}] "every pin on M1 to M7 [lrange $high 0 3]"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
