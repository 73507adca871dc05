# Routed top around the abstract

source flow/settings.tcl
set lef $::env(ROUTE_LEF)
set run_dir $::env(RUN_DIR)

proc fail {message} {
    puts "top_route: FAIL, $message"
    exit 1
}

foreach file [list $tech_lef [lindex $cell_lefs 0] $lef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef
set db [ord::get_db]
set block_master [$db findMaster lakebed_det]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$block_master eq "NULL" || $buffer_master eq "NULL"} {
    fail "no lakebed_det or BUFx2_ASAP7_75t_R in the LEF files"
}

# Create an empty top and its floorplan
# The block sits 10.8 um inside the die, a whole number of M4 and M5 tracks,
# sites and rows, so that its pins stay on the top's tracks.
set verilog_file $run_dir/lakebed_top.v
set verilog_out [open $verilog_file w]
puts $verilog_out "module lakebed_top ();\nendmodule"
close $verilog_out
read_verilog $verilog_file
link_design lakebed_top
set top [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 10.8
set block_width [expr {[$block_master getWidth] / double($dbu)}]
set block_height [expr {[$block_master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts "top_route: die of [format %.3f $die_width] x [format %.3f $die_height] um, block at ($margin, $margin)"

set block [odb::dbInst_create $top $block_master u_block]
set block_x [expr {round($margin * $dbu)}]
set block_y [expr {round($margin * $dbu)}]
$block setOrigin $block_x $block_y
$block setPlacementStatus FIRM

# Add a driver or load next to every signal pin
# Each cell starts 1 um outside the block edge, facing the pin, and is then
# legalized.
set gap [expr {round(1.0 * $dbu)}]
set cell_size [$buffer_master getWidth]
set inputs 0
set outputs 0
foreach iterm [$block getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$mterm getName]
    set net_name [regsub -all {[\[\]]} $pin _]
    set net [odb::dbNet_create $top $net_name]
    $iterm connect $net
    set pin_box [$mterm getBBox]
    set pin_x [expr {$block_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {$block_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] == 0} {
        set location [list [expr {$block_x - $gap - $cell_size}] [expr {$pin_y - $cell_size / 2}]]
    } elseif {[$pin_box xMax] == [$block_master getWidth]} {
        set location [list [expr {$block_x + [$block_master getWidth] + $gap}] [expr {$pin_y - $cell_size / 2}]]
    } elseif {[$pin_box yMin] == 0} {
        set location [list [expr {$pin_x - $cell_size / 2}] [expr {$block_y - $gap - $cell_size}]]
    } elseif {[$pin_box yMax] == [$block_master getHeight]} {
        set location [list [expr {$pin_x - $cell_size / 2}] [expr {$block_y + [$block_master getHeight] + $gap}]]
    } else {
        fail "$pin touches no edge of the block"
    }
    if {[$mterm getIoType] eq "INPUT"} {
        set cell [odb::dbInst_create $top $buffer_master driver_$net_name]
        [$cell findITerm Y] connect $net
        incr inputs
    } else {
        set cell [odb::dbInst_create $top $buffer_master load_$net_name]
        [$cell findITerm A] connect $net
        incr outputs
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
}
puts "top_route: $inputs drivers and $outputs loads of BUFx2_ASAP7_75t_R around the block"

# Legalize the cells
detailed_placement -max_displacement {30 10}
check_placement

# Stack one cell on another for the negative run
# Their pins then short on M1, which the router cannot mend.
if {[info exists ::env(TOP_ROUTE_STACK)]} {
    lassign $::env(TOP_ROUTE_STACK) moved target
    set moved [$top findInst $moved]
    set target [$top findInst $target]
    if {$moved eq "NULL" || $target eq "NULL"} {
        fail "no cells $::env(TOP_ROUTE_STACK) to stack"
    }
    $moved setLocation {*}[$target getLocation]
    $moved setPlacementStatus FIRM
    puts "top_route: stacked [$moved getName] on [$target getName]"
}

# Route
puts "top_route: routing $min_routing_layer to $max_routing_layer on $threads threads"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
set start [clock seconds]
if {[catch {detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1} message]} {
    fail "detailed_route stopped: $message"
}
puts "top_route: detailed_route took [expr {[clock seconds] - $start}] s"
write_db $run_dir/lakebed_top.odb
source scripts/top_route_check.tcl
