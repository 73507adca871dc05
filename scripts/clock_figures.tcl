# Clock figures at one corner

set odb $::env(SCRIPTS_ODB)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![file exists $odb]} {
    puts "clock_figures: FAIL, no database $odb"
    exit 1
}

# Read the corner's views
# The FF corner ships two SIMPLE RVT libraries, and the oldest is the one the platform uses.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
if {[catch {read_db $odb} message]} {
    puts "clock_figures: FAIL, cannot read database $odb: $message"
    exit 1
}

# Read the functional mode
set ::clock_tree_built 1
foreach sdc {constraints/func.sdc constraints/func_case.sdc} {
    if {[catch {read_sdc $sdc} message]} {
        puts "clock_figures: FAIL, $corner cannot read SDC $sdc: $message"
        exit 1
    }
}
set_propagated_clock [all_clocks]

# Extract the wires, or estimate them before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RUN_DIR)/$corner.spef
    read_spef $::env(RUN_DIR)/$corner.spef
} else {
    puts "clock_figures: $odb is not routed, so wires are estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Collect each clock's tree cells and nets
proc collect_tree {clock} {
    set cells {}
    set nets {}
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend queue [get_nets [get_full_name $source]]
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        if {[dict exists $nets [get_full_name $net]]} {
            continue
        }
        dict set nets [get_full_name $net] $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
                continue
            }
            dict set cells [get_full_name $cell] $cell
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set driven [get_nets -quiet -of_objects $output]
                if {$driven ne "" && $driven ne "NULL"} {
                    lappend queue $driven
                }
            }
        }
    }
    return [list $cells $nets]
}

# Check that every tree net carries parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set annotation " [string map {"\n" " "} $annotation] "
set trees {}
foreach clock {clk reg_clk} {
    if {[catch {collect_tree $clock} tree]} {
        puts "clock_figures: FAIL, $corner cannot trace $clock: $tree"
        exit 1
    }
    dict set trees $clock $tree
    set bare_nets 0
    dict for {name net} [lindex $tree 1] {
        foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction==output"] [get_ports -quiet -of_objects $net]] {
            if {[string first " [get_full_name $driver] " $annotation] >= 0} {
                incr bare_nets
            }
        }
    }
    if {$bare_nets > 0} {
        puts "clock_figures: FAIL, $corner has $bare_nets $clock tree nets without parasitics"
        exit 1
    }
}

# Find the registers that the port budgets reach
set port_registers {}
foreach pin [concat \
    [get_fanout -from [get_ports {smp_* rdb_in* reg_req reg_write reg_addr* reg_wdata*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dec_* rdb_out* reg_ack reg_rdata*}] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
        dict set port_registers [get_full_name $inst] 1
    }
}

# Find the SRAM clock pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] == 0} {
    puts "clock_figures: FAIL, $corner finds no SRAM in $odb"
    exit 1
}

# Measure each clock at the register clock pins
# Skew is taken over register clock pins only, because the clock gates sit
# earlier in the tree by design. Each arrival is the mean of early and late.
set means {}
foreach clock {clk reg_clk} {
    if {[catch {::clock_arrival::measure $clock} measured]} {
        puts "clock_figures: FAIL, $corner cannot measure $clock: $measured"
        exit 1
    }
    lassign $measured name pins corner_means
    if {[dict size $pins] == 0 || [dict size $corner_means] != 1} {
        puts "clock_figures: FAIL, $corner finds no propagated $clock arrival at a register clock pin"
        exit 1
    }
    set mean [lindex [dict values $corner_means] 0]
    dict set means $clock $mean
    set earliest {}
    set latest {}
    set spread 0.0
    set port_count 0
    dict for {pin corners} $pins {
        set arrival [lindex [dict values $corners] 0]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            set spread [expr {max($spread, abs($arrival - $mean))}]
            incr port_count
        }
    }

    # Count the tree cells by kind
    set counts {buffer 0 inverter 0 gate 0 other 0}
    set areas {buffer 0.0 inverter 0.0 gate 0.0 other 0.0}
    set unloaded 0
    dict for {cell_name cell} [lindex [dict get $trees $clock] 0] {
        set lib_cell [get_lib_cells -of_objects $cell]
        set kind other
        if {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
            set driven [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            if {$driven eq "" || $driven eq "NULL"} {
                incr unloaded
            }
        } elseif {[string match ICG* [get_property $cell ref_name]]} {
            set kind gate
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [get_property $lib_cell area]}]
        if {$kind eq "other"} {
            puts "clock_figures: note, $cell_name ([get_property $cell ref_name]) is on the $clock tree and is neither buffer, inverter nor gate"
        }
    }
    puts [format "clock_figures: corner=%s clock=%s mean_ps=%.1f earliest_ps=%.1f latest_ps=%.1f skew_ps=%.1f port_spread_ps=%.1f registers=%d port_registers=%d buffers=%d buffer_area_um2=%.2f inverters=%d unloaded_inverters=%d inverter_area_um2=%.2f gates=%d gate_area_um2=%.2f other_cells=%d" \
        $corner $clock [sta::time_sta_ui $mean] [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] \
        [sta::time_sta_ui [expr {$latest - $earliest}]] [sta::time_sta_ui $spread] [dict size $pins] $port_count \
        [dict get $counts buffer] [dict get $areas buffer] [dict get $counts inverter] $unloaded [dict get $areas inverter] \
        [dict get $counts gate] [dict get $areas gate] [dict get $counts other]]
}

# Compare each SRAM clock pin with the mean of its clock
foreach name $srams {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} {
        puts "clock_figures: FAIL, $corner finds no clock pin on SRAM $name"
        exit 1
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $arrivals] == 0} {
        puts "clock_figures: FAIL, $corner finds no clock arrival at $name/clk"
        exit 1
    }
    dict for {clock corners} $arrivals {
        set arrival [lindex [dict values $corners] 0]
        puts [format "clock_figures: sram corner=%s clock=%s pin=%s/clk arrival_ps=%.1f offset_ps=%+.1f estimate=typical_only_view" \
            $corner $clock $name [sta::time_sta_ui $arrival] [sta::time_sta_ui [expr {$arrival - [dict get $means $clock]}]]]
    }
}

# Report the clock network power at TT
# OpenSTA's Clock group holds the cells that drive clock nets, which here
# are the tree buffers, inverters and gates, so their sum per clock is
# printed beside it. Below a gate the activity follows the gate's enable,
# and with no activity file that is OpenSTA's default.
if {$corner eq "TT"} {
    tee -quiet -variable report {report_power -digits 6}
    if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> clock_group] ||
        ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
        puts $report
        puts "clock_figures: FAIL, TT power report has no Clock or Total line"
        exit 1
    }
    set tree_power {}
    set gate_power 0.0
    foreach clock {clk reg_clk} {
        dict set tree_power $clock 0.0
        dict for {cell_name cell} [lindex [dict get $trees $clock] 0] {
            set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
            dict set tree_power $clock [expr {[dict get $tree_power $clock] + $power}]
            if {[string match ICG* [get_property $cell ref_name]]} {
                set gate_power [expr {$gate_power + $power}]
            }
        }
    }
    puts $report
    set trees_sum [expr {[dict get $tree_power clk] + [dict get $tree_power reg_clk]}]
    if {abs($trees_sum - $clock_group) > 0.001 * $clock_group} {
        puts [format "clock_figures: note, the Clock group (%.4f mW) is not the sum of the tree cells (%.4f mW)" \
            [expr {$clock_group * 1e3}] [expr {$trees_sum * 1e3}]]
    }
    puts [format "clock_figures: power corner=TT clock_group_mw=%.4f clk_tree_mw=%.4f reg_clk_tree_mw=%.4f gates_mw=%.4f total_mw=%.3f activity=default" \
        [expr {$clock_group * 1e3}] [expr {[dict get $tree_power clk] * 1e3}] [expr {[dict get $tree_power reg_clk] * 1e3}] \
        [expr {$gate_power * 1e3}] [expr {$total * 1e3}]]
}
puts "clock_figures: $corner measured"
