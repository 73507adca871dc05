# Standard-cell power ratios at TT

set idle_limit 0.12
set half_limit 0.60
set annotated_min_pct 95.0
foreach {name variable} {idle_limit IDLE_LIMIT half_limit HALF_LIMIT} {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}

set odb $::env(SCRIPTS_ODB)
set run_dir $::env(RUN_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![file exists $odb]} {
    puts "power_ratio: FAIL, no database $odb"
    exit 1
}

# Read the TT views
# Take the oldest library of each group, as the platform does.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $odb
read_sdc constraints/func.sdc
read_sdc constraints/func_case.sdc

# Take parasitics from the wires, or from placement before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "power_ratio: extracting parasitics of $odb"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $run_dir/typical.spef
    read_spef $run_dir/typical.spef
    set parasitics extracted
} else {
    puts "power_ratio: $odb is not routed, so parasitics are estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement-estimated
}

# Find the pass-through flops
set passthru {}
foreach cell [get_cells u_passthru.*] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend passthru $cell
    }
}
if {[llength $passthru] != 288} {
    puts "power_ratio: FAIL, found [llength $passthru] pass-through flops instead of 288"
    exit 1
}

# Measure each run
# design_power gives total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total.
set scene [sta::cmd_scene]
set power {}
foreach run {workload half idle} {
    set vcd $run_dir/$run.window.vcd
    if {![file exists $vcd]} {
        puts "power_ratio: FAIL, no activity file $vcd"
        exit 1
    }
    read_vcd -scope power_bench/bench/dut $vcd
    utl::teeStringBegin
    report_activity_annotation
    set annotation [utl::teeStringEnd]
    set pins 0
    set unannotated 0
    foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
        incr pins $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
    if {$pins == 0} {
        puts "power_ratio: FAIL, no activity annotation for $run"
        exit 1
    }
    set annotated [expr {$pins - $unannotated}]
    set annotated_pct [expr {100.0 * $annotated / $pins}]
    if {$annotated_pct < $annotated_min_pct} {
        puts [format "power_ratio: FAIL, %s annotates only %.1f%% of pins" $run $annotated_pct]
        exit 1
    }
    set groups [sta::design_power $scene]
    set flops 0
    foreach cell $passthru {
        set flops [expr {$flops + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23] - $flops}]
    dict set power $run $cells
    puts [format "power_ratio: %-8s %.3f mW of standard cells, %.3f mW more in the pass-through flops, %.1f%% of pins annotated" \
        $run [expr {1e3 * $cells}] [expr {1e3 * $flops}] $annotated_pct]
}

# Judge both ratios
set full [dict get $power workload]
if {$full <= 0} {
    puts "power_ratio: FAIL, full-load power is $full W"
    exit 1
}
set idle_ratio [expr {[dict get $power idle] / $full}]
set half_ratio [expr {[dict get $power half] / $full}]
set summary [format "idle %.1f%% (limit %.1f%%), half load %.1f%% (limit %.1f%%) of %.3f mW at full load, TT, %s parasitics" \
    [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] [expr {100 * $half_ratio}] [expr {100 * $half_limit}] \
    [expr {1e3 * $full}] $parasitics]
if {$idle_ratio > $idle_limit || $half_ratio > $half_limit} {
    puts "power_ratio: FAIL, $summary"
    exit 1
}
puts "power_ratio: PASS, $summary"
