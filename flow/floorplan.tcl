# Floorplan

source flow/settings.tcl
source flow/timing.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design lakebed_det
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells, %.1f um2 cell area, %.1f um2 macro area" \
    $cell_count $cell_area $macro_area]

# Place the frozen core
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y \
        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height $utilization]
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set decision_banks [macros_of $decision_macro]
set seed_banks [macros_of $seed_macro]
if {[llength $decision_banks] != 4 || [llength $seed_banks] != 2} {
    utl::error FLW 10 "expected 4 $decision_macro and 2 $seed_macro, found $decision_banks / $seed_banks"
}
set decision_master [[$block findInst [lindex $decision_banks 0]] getMaster]
set decision_width [expr {double([$decision_master getWidth]) / $dbu}]
set decision_height [expr {double([$decision_master getHeight]) / $dbu}]
set seed_master [[$block findInst [lindex $seed_banks 0]] getMaster]
set seed_width [expr {double([$seed_master getWidth]) / $dbu}]
set seed_height [expr {double([$seed_master getHeight]) / $dbu}]

# Place the decision banks
# Banks 0 and 1 hold the north-east corner and banks 2 and 3 the south-east.
# The fakeram pins are on the west edge, so the west bank of each pair is
# mirrored and both pin edges face the channel between them.
set decision_east_x [expr {$core_right - $decision_width}]
set decision_west_x [expr {$decision_east_x - $macro_channel - $decision_width}]
set north_y [expr {$core_top - $decision_height}]
place_macro -macro_name [lindex $decision_banks 0] -location [list $decision_east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $decision_banks 1] -location [list $decision_west_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $decision_banks 2] -location [list $decision_east_x $core_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $decision_banks 3] -location [list $decision_west_x $core_bottom] -orientation MY -exact

# Place the seed banks
# Bank 0 is mirrored against the west edge, bank 1 faces it across the channel.
set seed_y [expr {$core_top - $seed_height}]
set seed_east_x [expr {$core_left + $seed_width + $macro_channel}]
place_macro -macro_name [lindex $seed_banks 0] -location [list $core_left $seed_y] -orientation MY -exact
place_macro -macro_name [lindex $seed_banks 1] -location [list $seed_east_x $seed_y] -orientation R0 -exact

foreach name [concat $decision_banks $seed_banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Block the macro channels
# The blockages are soft, so the global placer keeps logic out of the
# channels while repair can still put hold buffers next to the pins.
proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
set channel_left [expr {$decision_west_x + $decision_width}]
soft_blockage $channel_left $north_y $decision_east_x $core_top
soft_blockage $channel_left $core_bottom $decision_east_x [expr {$core_bottom + $decision_height}]
soft_blockage [expr {$core_left + $seed_width}] $seed_y $seed_east_x $core_top

# Cut rows and insert taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# Pins
# North and south pins go on M5 and side pins on M4, each on its own track.
# place_pin takes the centre of the pin, which is kept half a pin length
# inside the die edge.
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_side_pins {names x y_first step} {
    set y $y_first
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer_side \
            -location [list $x [on_track $y 0.012 0.048]] \
            -pin_size [list $::pin_length 0.024]
        set y [expr {$y + $step}]
    }
}

proc place_edge_pins {names x_first y step} {
    set x $x_first
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer_edge \
            -location [list [on_track $x 0.012 0.048] $y] \
            -pin_size [list 0.024 $::pin_length]
        set x [expr {$x + $step}]
    }
}

set die_middle_y [expr {$die_height / 2}]
set pin_inset [expr {$pin_length / 2}]

# Samples, clock and reset on the west edge, scan inputs below them
set west_pins [concat \
    [ports_matching smp_seed_index*] smp_sector_end smp_sector_start \
    [ports_matching smp_data1*] rst_n clk [ports_matching smp_data0*] smp_valid]
set west_first [expr {$die_middle_y - $port_pin_pitch * ([llength $west_pins] - 1) / 2}]
place_side_pins $west_pins $pin_inset $west_first $port_pin_pitch
set scan_inputs [concat scan_en [ports_matching scan_in*]]
set scan_in_first [expr {$west_first - $pin_group_gap - $port_pin_pitch * [llength $scan_inputs]}]
place_side_pins $scan_inputs $pin_inset $scan_in_first $port_pin_pitch

# Decisions on the east edge between the bank pairs, scan outputs below them
set east_pins [list dec_sector_end {dec_bits[1]} {dec_bits[0]} dec_valid]
set east_first [expr {$die_middle_y - $port_pin_pitch * ([llength $east_pins] - 1) / 2}]
place_side_pins $east_pins [expr {$die_width - $pin_inset}] $east_first $port_pin_pitch
set scan_outputs [ports_matching scan_out*]
set scan_out_first [expr {$east_first - $pin_group_gap - $port_pin_pitch * [llength $scan_outputs]}]
place_side_pins $scan_outputs [expr {$die_width - $pin_inset}] $scan_out_first $port_pin_pitch
if {$scan_out_first < $core_bottom + $decision_height + $pin_group_gap} {
    utl::error FLW 11 "east pins do not fit between the decision bank pairs"
}

# Read-data bus, rdb_out[i] under rdb_in[i], bit 0 westmost
set bus_in [ports_matching rdb_in*]
set bus_out [ports_matching rdb_out*]
set bus_room [expr {$decision_west_x - $seed_east_x - $seed_width - 2 * $pin_group_gap}]
set bus_pitch [expr {min($bus_pin_pitch, 0.048 * floor($bus_room / ([llength $bus_in] - 1) / 0.048))}]
set bus_span [expr {$bus_pitch * ([llength $bus_in] - 1)}]
puts [format "floorplan: read-data bus pins at a pitch of %.3f um" $bus_pitch]
set bus_first [on_track [expr {($core_left + $core_right - $bus_span) / 2}] 0.012 0.048]
set bus_last [expr {$bus_first + $bus_span}]
if {$bus_first < $seed_east_x + $seed_width + $pin_group_gap || $bus_last > $decision_west_x - $pin_group_gap} {
    utl::error FLW 12 "the read-data bus pins do not fit between the north macros"
}
place_edge_pins $bus_in $bus_first [expr {$die_height - $pin_inset}] $bus_pitch
place_edge_pins $bus_out $bus_first $pin_inset $bus_pitch

# Register port at the west end of the south edge
set register_pins [concat reg_clk reg_rst_n reg_req reg_write \
    [ports_matching reg_addr*] [ports_matching reg_wdata*] reg_ack [ports_matching reg_rdata*]]
set register_first [expr {$core_left + $pin_group_gap}]
set register_last [expr {$register_first + $port_pin_pitch * ([llength $register_pins] - 1)}]
if {$register_last > $bus_first - $pin_group_gap} {
    utl::error FLW 13 "the register port pins run into the read-data bus"
}
place_edge_pins $register_pins $register_first $pin_inset $port_pin_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 14 "port [$bterm getName] has no pin"
    }
}

# Clock entry buffers
# Each clock port drives one buffer beside its pin, placed and fixed here as
# the root of its tree. The SoC's driver then sees one cell input and a few um
# of wire instead of the trunk to the centre of the core.
proc free_site {x y width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            set row_found $row
            break
        }
    }
    if {$row_found eq ""} {
        utl::error FLW 16 "no row at y = [expr {double($y) / $dbu}] um"
    }
    set box [$row_found getBBox]
    set site [[$row_found getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "NONE" && [$inst_box yMax] > [$box yMin] && [$inst_box yMin] < [$box yMax]} {
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    set start [expr {[$box xMin] + $site * round(double($x - [$box xMin]) / $site)}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                continue
            }
            set clear 1
            foreach span $taken {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [list $candidate [$box yMin] [$row_found getOrient]]
            }
        }
    }
    utl::error FLW 17 "no free site near x = [expr {double($x) / $dbu}] um"
}

set entry_master [[ord::get_db] findMaster $clock_entry_buffer]
foreach port {clk reg_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set net [odb::dbNet_create $block ${port}_entry]
    $net setSigType CLOCK
    $port_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $entry_master ${port}_entry_buf]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net

    # Put the buffer in the nearest free site inside the core from the pin
    set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$entry_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 1)}]
    lassign [free_site $x $y [$entry_master getWidth]] site_x site_y orient
    $buffer setOrient $orient
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus FIRM
    puts [format "floorplan: %s drives %s at (%.3f, %.3f) um, %.2f um from the pin" \
        $port [$buffer getName] [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] \
        [expr {double(abs($site_x - $pin_x) + abs($site_y - $pin_y)) / $dbu}]]
}

# Pass-through regions
# Stage one sits in a band along the north edge under rdb_in and stage two
# along the south edge over rdb_out. Both are fences, so no other logic
# settles between the bus pins and the flops. Synthesis names the stage-two
# flops after rdb_out, so they are found as the other flops of u_passthru.
proc passthru_flops {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match {u_passthru.*} $name] || ![string match {*DFF*} [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match {u_passthru.stage1_q*} $name] == ($stage == 1)} {
            lappend found $inst
        }
    }
    return $found
}

proc passthru_region {name x1 y1 x2 y2 flops} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        $group addInst $inst
    }
    puts "floorplan: region $name holds [llength $flops] flops"
    if {[llength $flops] != 144} {
        utl::error FLW 15 "region $name: expected 144 flops"
    }
}

set band_left [expr {max($bus_first - $passthru_band_extra, $seed_east_x + $seed_width + $macro_row_halo)}]
set band_right [expr {$bus_last + $passthru_band_extra}]
passthru_region passthru_stage1 $band_left [expr {$core_top - $passthru_band_height}] \
    $band_right $core_top [passthru_flops 1]
passthru_region passthru_stage2 $band_left $core_bottom \
    $band_right [expr {$core_bottom + $passthru_band_height}] [passthru_flops 2]

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
