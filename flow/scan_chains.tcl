# Scan chain stitching

source flow/settings.tcl
source flow/timing.tcl
source flow/netlist.tcl

read_libraries
read_db $build_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the flops by clock domain
set domain_flops [dict create clk {} reg_clk {}]
foreach flop [scan_flops] {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        utl::error FLW 50 "[$flop getName] is clocked from '$root'"
    }
    dict lappend domain_flops $root $flop
}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
        incr chain_count
    }
}
puts "scan_chains: [llength [dict get $domain_flops clk]] clk flops,\
    [llength [dict get $domain_flops reg_clk]] reg_clk flops, $chain_count chains"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a snake of columns from west to east.
proc snake_order {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height))))}]
    set keyed {}
    foreach flop $flops x $xs y $ys {
        set column [expr {min($columns - 1, ($x - $x_min) * $columns / $width)}]
        set rank [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $rank $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Put each synchronizer's first stage right ahead of its second stage, so
# that the first stage drives nothing but the second and never ends a chain.
proc with_synchronizers {ordered first_stages} {
    set chain {}
    foreach flop $ordered {
        if {[dict exists $first_stages $flop]} {
            lappend chain [dict get $first_stages $flop]
        }
        lappend chain $flop
    }
    return $chain
}

set first_stages {}
dict for {domain flops} $domain_flops {
    set others {}
    foreach flop $flops {
        if {[is_sync_first_stage [$flop getName]]} {
            set second [sync_second_stage [$flop getName]]
            if {$second eq "NULL"} {
                utl::error FLW 51 "no second stage found for [$flop getName]"
            }
            dict set first_stages $second $flop
        } else {
            lappend others $flop
        }
    }
    dict set domain_flops $domain $others
}

# Cut the clk flops into bands
# Chains 1 and up take equal shares of the clk flops in bands from south to
# north, and each band is stitched as a snake from west to east.
set chains [list [with_synchronizers [snake_order [dict get $domain_flops reg_clk]] $first_stages]]
set keyed {}
foreach flop [dict get $domain_flops clk] {
    lappend keyed [list [lindex [center $flop] 1] $flop]
}
set by_height {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend by_height [lindex $entry 1]
}
set bands [expr {$chain_count - 1}]
set total [llength $by_height]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    lappend chains [with_synchronizers [snake_order [lrange $by_height $first $last]] $first_stages]
}

# Free the scan inputs
# Every SI pin is tied low after the flop swap. The ties and their nets go.
set removed_ties 0
foreach flop [scan_flops] {
    set pin [$flop findITerm SI]
    set net [$pin getNet]
    $pin disconnect
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL" &&
        [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        incr removed_ties
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan_chains: removed $removed_ties tie cells from scan inputs"

# Buffer each scan input at its pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
proc pin_center {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Find the tie that holds a scan output low
proc scan_out_tie {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![single_stage $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Stitch the chains
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    lassign [pin_center $scan_in] x y
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    $buffer setLocation [expr {max($x, [$core xMin])}] [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $net

    set length 0
    set previous ""
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            $output connect $net
        }
        lassign [center $flop] x y
        if {$previous ne ""} {
            lassign $previous previous_x previous_y
            set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $x $y]
    }

    # Replace the tie on the scan output by the last flop
    set tie [scan_out_tie $scan_out]
    if {$tie eq "NULL"} {
        utl::error FLW 52 "scan_out\[$index\] is not tied low"
    }
    set tie_net [[$tie findITerm L] getNet]
    set loads {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $tie
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    } else {
        utl::error FLW 53 "the tie drives scan_out\[$index\] directly"
    }

    set domain [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
    puts [format "scan_chains: chain %d, %s, %d flops, %.0f um between flops, ends on %s" \
        $index $domain [llength $chain] [expr {double($length) / $dbu}] [[lindex $chain end] getName]]
    incr index
}

# Repair the long scan nets and legalize
estimate_parasitics -placement
repair_design -max_utilization $max_utilization_repair
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/3_chains.odb
puts "scan_chains: wrote $build_dir/3_chains.odb"
