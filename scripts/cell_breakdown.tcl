# Cell breakdown by unit and class

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist build/flow/1_synth.v
set final_odb build/flow/7_eco.odb
set out_dir build/scripts/cell_breakdown
foreach {variable name} {netlist BREAKDOWN_NETLIST final_odb BREAKDOWN_ODB out_dir BREAKDOWN_OUT} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set stage_odbs {}
foreach stage {2_scan 3_place 3_chains 4_cts 5_route 7_1_eco 7_2_eco} {
    lappend stage_odbs [file dirname $final_odb]/$stage.odb
}
if {[info exists ::env(BREAKDOWN_STAGES)]} {
    set stage_odbs $::env(BREAKDOWN_STAGES)
}
file mkdir $out_dir

proc fail {message} {
    puts "cell_breakdown: FAIL, $message"
    exit 1
}

proc progress {message} {
    puts "cell_breakdown: $message"
    flush stdout
}

foreach path [concat $netlist $final_odb $stage_odbs] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Units by instance name
set units {
    u_input     det_input
    u_bmu       det_bmu
    u_acs       det_acs
    u_coef      det_coef
    u_traceback det_traceback
    u_seed      det_seed
    u_regs      det_regs
    u_reg_port  det_reg_port
    u_passthru  det_passthru
    u_rst_sync  lakebed_det
}
set unit_order {det_input det_bmu det_acs det_coef det_traceback det_seed det_regs det_reg_port
    det_passthru lakebed_det}

# Units of the output ports
set port_units {
    dec_*      det_traceback
    rdb_out*   det_passthru
    reg_ack    det_reg_port
    reg_rdata* det_reg_port
    scan_out*  scan
}

proc unit_of_name {name} {
    if {![regexp {^(u_[a-z_]+)\.} $name -> prefix] || ![dict exists $::units $prefix]} {
        fail "cannot classify $name: no known unit prefix"
    }
    return [dict get $::units $prefix]
}

proc unit_of_port {name} {
    dict for {pattern unit} $::port_units {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    fail "cannot classify output port $name"
}

# Kind of each cell, by master and name
proc cell_kind {inst} {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    switch -- [$master getType] {
        BLOCK { return macro }
        CORE_WELLTAP { return tap }
        CORE_SPACER { return filler }
    }
    if {[regexp {^(SDFH|DFFHQN)x} $master_name]} { return flop }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        fail "cannot classify $name: register master $master_name is not a scan flop or its plain twin"
    }
    if {[string match ICG* $master_name]} { return clock_gate }
    if {[string match TIE* $master_name]} { return tie }
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} $name] || [regexp {^(reg_)?clk_entry_buf$} $name]} { return clock_tree }
    if {[regexp {^_[0-9]+_$} $name]} { return logic }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
    if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
    if {[regexp {^(place|wire|rebuffer|split|load_slew)[0-9]+$} $name] || [regexp {^eco[0-9]*_split_} $name]} {
        return repair_buffer
    }
    if {[regexp {^clone[0-9]+$} $name]} { return repair_clone }
    if {[string match scan_in_buffer_* $name] || [string match eco_scan_in_* $name]} { return scan_buffer }
    fail "cannot classify $name ($master_name)"
}

# Role of an input pin of a register, clock gate or macro
proc sink_role {kind pin} {
    switch -- $kind {
        flop {
            switch -- $pin { D { return data } SI - SE { return scan } CLK { return clock } }
        }
        clock_gate {
            switch -- $pin { ENA { return data } SE { return scan } CLK { return clock } }
        }
        macro {
            return [expr {$pin eq "clk" ? "clock" : "data"}]
        }
    }
    fail "no role for pin $pin of a $kind"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc add_label {inst label} {
    if {[info exists ::label_set($inst,$label)]} {
        return 0
    }
    set ::label_set($inst,$label) 1
    lappend ::labels($inst) $label
    return 1
}

proc add_source {inst unit} {
    if {[info exists ::source_set($inst,$unit)]} {
        return 0
    }
    set ::source_set($inst,$unit) 1
    lappend ::sources($inst) $unit
    return 1
}

# Classify every cell of a block
# Each combinational cell takes the unit of the registers, clock gates,
# macros and output ports in its fan-out up to the next register. A cell
# whose fan-out reaches several units takes the unit of the registers in its
# fan-in when that is one unit, and is counted as shared otherwise.
proc classify {block} {
    array unset ::kind
    array unset ::unit
    array unset ::rule
    array unset ::labels
    array unset ::label_set
    array unset ::sources
    array unset ::source_set
    array unset ::fanin
    array unset ::fanout

    set insts [$block getInsts]
    foreach inst $insts {
        set kind [cell_kind $inst]
        set ::kind($inst) $kind
        switch -- $kind {
            flop - clock_gate - macro { set ::unit($inst) [unit_of_name [$inst getName]]; set ::rule($inst) name }
            tap - filler { set ::unit($inst) physical; set ::rule($inst) name }
            clock_tree { set ::unit($inst) "clock tree"; set ::rule($inst) name }
            tie { set ::unit($inst) tie; set ::rule($inst) name }
        }
    }
    progress "[llength $insts] cells read from [$block getName]"

    # Build the graph of combinational cells
    set queue {}
    set forward {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set driver [driver_iterm $net]
        set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        set driver_comb [expr {$driver_inst ne "NULL" && ![info exists ::unit($driver_inst)]}]
        if {$driver_inst ne "NULL" && !$driver_comb && $::kind($driver_inst) in {flop macro}} {
            lappend forward $net $::unit($driver_inst)
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {![info exists ::unit($load)]} {
                if {$driver_comb} {
                    lappend ::fanin($load) $driver_inst
                    lappend ::fanout($driver_inst) $load
                }
                continue
            }
            if {!$driver_comb || $::kind($load) ni {flop clock_gate macro}} {
                continue
            }
            set role [sink_role $::kind($load) [[$iterm getMTerm] getName]]
            set label [expr {$role eq "data" ? $::unit($load) : $role}]
            if {[add_label $driver_inst $label]} {
                lappend queue $driver_inst $label
            }
        }
        if {$driver_comb} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    set label [unit_of_port [$bterm getName]]
                    if {[add_label $driver_inst $label]} {
                        lappend queue $driver_inst $label
                    }
                }
            }
        }
    }

    # Carry the sink labels backwards
    while {[llength $queue] > 0} {
        set next {}
        foreach {inst label} $queue {
            if {![info exists ::fanin($inst)]} {
                continue
            }
            foreach driver $::fanin($inst) {
                if {[add_label $driver $label]} {
                    lappend next $driver $label
                }
            }
        }
        set queue $next
    }

    # Carry the register units forwards
    set queue {}
    foreach {net unit} $forward {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![info exists ::unit($load)] && [add_source $load $unit]} {
                lappend queue $load $unit
            }
        }
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach {inst unit} $queue {
            if {![info exists ::fanout($inst)]} {
                continue
            }
            foreach load $::fanout($inst) {
                if {[add_source $load $unit]} {
                    lappend next $load $unit
                }
            }
        }
        set queue $next
    }

    # Decide each combinational cell
    foreach inst $insts {
        if {[info exists ::unit($inst)]} {
            continue
        }
        set labels [expr {[info exists ::labels($inst)] ? $::labels($inst) : {}}]
        set targets {}
        foreach label $labels {
            if {$label ni {scan clock}} {
                lappend targets $label
            }
        }
        if {[llength $targets] == 1} {
            set ::unit($inst) [lindex $targets 0]
            set ::rule($inst) fanout
        } elseif {[llength $targets] == 0} {
            if {"scan" in $labels} {
                set ::unit($inst) scan
                set ::rule($inst) scan
            } elseif {"clock" in $labels} {
                set ::unit($inst) "clock tree"
                set ::rule($inst) clock
            } else {
                set ::unit($inst) "no fan-out"
                set ::rule($inst) dead
            }
        } else {
            set sources [expr {[info exists ::sources($inst)] ? $::sources($inst) : {}}]
            if {[llength $sources] == 1} {
                set ::unit($inst) [lindex $sources 0]
                set ::rule($inst) fanin
            } else {
                set ::unit($inst) shared
                set ::rule($inst) shared
            }
        }
    }
    return $insts
}

# Class of a classified cell
proc cell_class {inst} {
    set kind $::kind($inst)
    if {$::unit($inst) eq "scan" && $kind ne "flop"} {
        return [expr {$kind eq "scan_buffer" ? "scan buffer" : "scan [string map {_ " "} $kind]"}]
    }
    if {$::unit($inst) eq "clock tree"} {
        return "clock tree"
    }
    set master_name [[$inst getMaster] getName]
    if {$kind eq "logic"} {
        if {[string match BUF* $master_name]} {
            return "synthesis buffer"
        }
        if {[regexp {^INVx} $master_name]} {
            return "logic inverter"
        }
        return logic
    }
    return [string map {_ " "} $kind]
}

proc area_of {master} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc add_row {table key cells flops area} {
    upvar $table rows
    if {![dict exists $rows $key]} {
        dict set rows $key [list 0 0 0.0]
    }
    lassign [dict get $rows $key] old_cells old_flops old_area
    dict set rows $key [list [expr {$old_cells + $cells}] [expr {$old_flops + $flops}] [expr {$old_area + $area}]]
}

# Tally one block into unit and class tables
proc tally {insts} {
    set by_unit {}
    set by_class {}
    set by_rule {}
    set registers {}
    set macros 0
    set macro_area 0.0
    foreach inst $insts {
        set kind $::kind($inst)
        set area [area_of [$inst getMaster]]
        if {$kind eq "macro"} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set flop [expr {$kind eq "flop"}]
        set class [cell_class $inst]
        add_row by_class $class 1 $flop $area
        if {$kind in {tap filler}} {
            continue
        }
        add_row by_unit $::unit($inst) 1 $flop $area
        add_row by_rule $::rule($inst) 1 $flop $area
        if {$flop} {
            set stem [regsub {\$_.*$} [$inst getName] {}]
            set stem [regsub -all {\\?\[[0-9]+\\?\]} $stem {[]}]
            dict incr registers "$::unit($inst) $stem"
        }
    }
    return [list $by_unit $by_class $by_rule $registers $macros $macro_area]
}

proc print_table {title rows order} {
    puts [format "%-22s %8s %7s %10s" $title cells flops "area um2"]
    set keys $order
    foreach key [lsort [dict keys $rows]] {
        if {$key ni $keys} {
            lappend keys $key
        }
    }
    set total_cells 0
    set total_flops 0
    set total_area 0.0
    foreach key $keys {
        if {![dict exists $rows $key]} {
            continue
        }
        lassign [dict get $rows $key] cells flops area
        puts [format "%-22s %8d %7d %10.1f" $key $cells $flops $area]
        incr total_cells $cells
        incr total_flops $flops
        set total_area [expr {$total_area + $area}]
    }
    puts [format "%-22s %8d %7d %10.1f" total $total_cells $total_flops $total_area]
    return $total_cells
}

proc write_rows {path rows} {
    set file [open $path w]
    puts $file "key\tcells\tflops\tarea_um2"
    dict for {key row} $rows {
        lassign $row cells flops area
        puts $file [format "%s\t%d\t%d\t%.3f" $key $cells $flops $area]
    }
    close $file
}

# Look for registers and logic without function
# A cell serves a function only if a path of data pins leads from it to an
# output port other than the scan outputs or to a data pin of a macro.
proc functional_check {block insts label} {
    array unset ::live
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend queue [$bterm getNet]
        }
    }
    foreach inst $insts {
        if {$::kind($inst) eq "macro"} {
            set ::live($inst) 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach net $queue {
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[info exists ::live($inst)]} {
                continue
            }
            set ::live($inst) 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$::kind($inst) in {flop clock_gate} && [sink_role $::kind($inst) $pin] eq "scan"} {
                    continue
                }
                lappend next [$iterm getNet]
            }
        }
        set queue $next
    }

    set dead {}
    set constant {}
    set same_input {}
    foreach inst $insts {
        set kind $::kind($inst)
        if {$kind in {tap filler tie macro} || $::unit($inst) eq "scan" || $kind eq "clock_tree"} {
            continue
        }
        if {![info exists ::live($inst)]} {
            lappend dead $inst
        }
        if {$kind eq "flop"} {
            set data [[$inst findITerm D] getNet]
            set driver [expr {$data eq "NULL" ? "NULL" : [driver_iterm $data]}]
            if {$driver eq "NULL" && ($data eq "NULL" || [llength [$data getBTerms]] == 0)} {
                lappend constant $inst
            } elseif {$driver ne "NULL" && $::kind([$driver getInst]) eq "tie"} {
                lappend constant $inst
            }
            if {$data ne "NULL"} {
                dict lappend same_input [$data getName] $inst
            }
        }
    }
    set report [open $::out_dir/${label}_findings.txt w]
    puts $report "cells without a path to a functional output: [llength $dead]"
    foreach inst $dead {
        puts $report "  no function: [$inst getName] ([[$inst getMaster] getName])"
    }
    puts $report "flops with a constant or undriven D: [llength $constant]"
    foreach inst $constant {
        puts $report "  constant: [$inst getName]"
    }
    set duplicates 0
    dict for {net flops} $same_input {
        if {[llength $flops] < 2} {
            continue
        }
        incr duplicates [expr {[llength $flops] - 1}]
        set names {}
        foreach flop $flops {
            lappend names "[$flop getName] ([[[$flop findITerm CLK] getNet] getName])"
        }
        puts $report "  same D net $net: [join $names {, }]"
    }
    puts $report "flops that repeat another flop's D net: $duplicates"
    close $report
    progress "$label: [llength $dead] cells without function, [llength $constant] constant flops, $duplicates flops sharing a D net (see ${label}_findings.txt)"
    return [list [llength $dead] [llength $constant] $duplicates]
}

# Report one block
proc report_block {block label} {
    set insts [classify $block]
    lassign [tally $insts] by_unit by_class by_rule registers macros macro_area
    set unit_rows [concat $::unit_order [list scan tie shared "clock tree" "no fan-out"]]
    puts ""
    print_table "$label by unit" $by_unit $unit_rows
    puts [format "plus %d macros of %.1f um2" $macros $macro_area]
    puts ""
    set total [print_table "$label by class" $by_class {flop "clock gate" logic "logic inverter" "synthesis buffer" tie
        "port buffer" "repair buffer" "repair clone" "hold buffer" "clock tree" "scan buffer" "scan logic" "scan repair buffer" "scan hold buffer" tap filler}]
    puts ""
    print_table "$label by rule" $by_rule {name fanout fanin shared scan clock dead}
    set file [open $::out_dir/${label}_cells.tsv w]
    puts $file "cell\tmaster\tunit\trule\tclass"
    foreach inst $insts {
        if {$::kind($inst) ni {tap filler}} {
            puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$::unit($inst)\t$::rule($inst)\t[cell_class $inst]"
        }
    }
    close $file
    write_rows $::out_dir/${label}_units.tsv $by_unit
    write_rows $::out_dir/${label}_classes.tsv $by_class
    write_rows $::out_dir/${label}_rules.tsv $by_rule
    set file [open $::out_dir/${label}_registers.tsv w]
    puts $file "unit\tregister\tflops"
    foreach key [lsort [dict keys $registers]] {
        puts $file "[join [lrange $key 0 end-1] { }]\t[lindex $key end]\t[dict get $registers $key]"
    }
    close $file
    puts ""
    functional_check $block $insts $label

    # Count the cells that sign-off counts as placed
    set placed 0
    foreach inst $insts {
        if {$::kind($inst) ni {tap filler macro}} {
            incr placed
        }
    }
    progress "$label: $placed cells other than taps, fillers and macros"
    return [list $by_unit $by_class $placed]
}

suppress_message ORD 2011

# Synthesized netlist
progress "reading $netlist"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_verilog $netlist
link_design lakebed_det
lassign [report_block [ord::get_db_block] synthesis] synth_units synth_classes synth_placed

# Scan flops against plain flops
set db [ord::get_db]
proc plain_twin {master_name} {
    if {![regexp {^SDFH(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return NULL
    }
    return [$::db findMaster DFFHQN${drive}_ASAP7_75t_$vt]
}

# Final database
progress "reading $final_odb"
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final_odb
set final_block [[$final_db getChip] getBlock]
lassign [report_block $final_block final] final_units final_classes final_placed

set scan_flops 0
set scan_extra 0.0
foreach inst [$final_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name]} {
        continue
    }
    set twin [plain_twin $master_name]
    if {$twin eq "NULL"} {
        fail "no plain flop of the drive of [$inst getName] ($master_name)"
    }
    incr scan_flops
    set scan_extra [expr {$scan_extra + [area_of [$inst getMaster]] - [area_of $twin]}]
}
progress [format "final: %d scan flops take %.1f um2 more than plain flops of the same drive and Vt" \
    $scan_flops $scan_extra]

# Cells by class at each stage
# Only the name and master rules apply here, since the stage databases are
# not traced.
set stage_file [open $out_dir/stages.tsv w]
puts $stage_file "stage\tclass\tcells\tarea_um2"
foreach path [concat $stage_odbs [list $final_odb]] {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $path
    set counts {}
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
        set cell_type [cell_kind $inst]
        if {$cell_type eq "macro"} {
            continue
        }
        add_row counts $cell_type 1 0 [area_of [$inst getMaster]]
    }
    set stage [file rootname [file tail $path]]
    set line {}
    dict for {cell_type row} $counts {
        lassign $row cells flops area
        puts $stage_file [format "%s\t%s\t%d\t%.3f" $stage $cell_type $cells $area]
        lappend line "$cell_type $cells"
    }
    progress "stage $stage: [join $line {, }]"
    odb::dbDatabase_destroy $stage_db
}
close $stage_file

progress "synthesis: $synth_placed cells, final: $final_placed cells other than taps, fillers and macros"
progress "wrote the tables in $out_dir"
puts "cell_breakdown: PASS"
