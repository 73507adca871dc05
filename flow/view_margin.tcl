# Derate margin of the timing model

# write_timing_model writes nominal arcs whatever derates the session holds.
# Each arc therefore gets the difference between the derated and the nominal
# worst path through its port, measured here with plain port delays of 0 ps
# against the arc's clock, so that the reference pins of the port budgets
# play no part.

proc arc_ports {lib_text} {
    set ports {}
    set port ""
    foreach line [split $lib_text "\n"] {
        regexp {^    pin\("([^"]+)"\)} $line -> port
        if {$port ne "" && [regexp {related_pin : "([^"]+)";} $line -> clock]} {
            dict set ports $port $clock
        }
    }
    return $ports
}

# Time one port
# An input's worst slack comes from the pin, because a search from a start
# point takes far longer. An output also needs its arrival.
proc measure_port {port delay} {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set slack [get_property [get_ports $port] slack_$delay]
        return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [list {} $slack] : {}}]
    }
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [expr {[$path data_arrival_time] * 1e12}] [get_property $path slack]]
}

proc measure_ports {ports resets} {
    set found {}
    dict for {port clock} $ports {
        foreach delay {max min} {
            if {$port in $resets && $delay eq "min"} {
                continue
            }
            dict set found $port $delay [measure_port $port $delay]
        }
    }
    return $found
}

# Shift the constraint or delay tables of one timing group
proc shift_tables {lines tables amount} {
    set shifted {}
    set table ""
    foreach line $lines {
        regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{} $line -> table
        if {$table in $tables && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
            set values {}
            foreach value [split $numbers ,] {
                lappend values [format %.5f [expr {[string trim $value] + $amount}]]
            }
            set line $head[join $values ,]$tail
        }
        lappend shifted $line
    }
    return $shifted
}

# Read the raw model and find the ports with arcs
set raw_in [open $raw_file]
set raw_text [read $raw_in]
close $raw_in
set ports [arc_ports $raw_text]

# Take the reset bound from the constraints
# The resets are bounded from the pin with the capture clock's latency
# ignored, but the model folds that latency into their setup arcs. Their arcs
# are set to the derated path and setup time instead, which is what the bound
# counts.
set resets {}
foreach {- bound names} [regexp -all -inline {set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports \{([^\}]+)\}\]} $sdc_text] {
    foreach name $names {
        dict set resets $name $bound
    }
}

# Replace the port budgets by plain delays on the arc's clock
set replaced_ports {}
dict for {port clock} $ports {
    if {[dict exists $resets $port]} {
        continue
    }
    lappend replaced_ports $port
    if {[get_property [get_ports $port] direction] eq "output"} {
        unset_output_delay [get_ports $port]
        set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
        unset_input_delay [get_ports $port]
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
}

# Time every port derated, then nominal
set derated [measure_ports $ports [dict keys $resets]]
unset_timing_derate
set nominal [measure_ports $ports [dict keys $resets]]

# Find the driver delay that a top gives each clock pin
# The top drives the model's clock pin, a lumped load, with the
# specification's driver, while in the block that driver meets the pin's
# wire. A small session of its own times the driver at that load.
set limits_in [open signoff/lakebed_det.limits.toml]
if {![regexp {\ndriver = "([^"]+)"} [read $limits_in] -> driver]} {
    utl::error FLW 109 "no port driver in signoff/lakebed_det.limits.toml"
}
close $limits_in
set driver_lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_2*]] 0]
set clock_delays {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $name]
    if {![regexp $pattern $raw_text -> load]} {
        utl::error FLW 110 "no capacitance of the clock pin $name in $raw_file"
    }
    set driver_tcl $views_dir/clock_driver_${corner}_$name.tcl
    set driver_out [open $driver_tcl w]
    puts $driver_out [join [list \
        "read_lef $tech_lef" \
        "read_lef [lindex $cell_lefs 0]" \
        "read_liberty $driver_lib" \
        "read_verilog $views_dir/clock_driver.v" \
        "link_design clock_driver" \
        "create_clock -name virtual -period 1000" \
        "set_input_delay 0 -clock virtual \[get_ports a\]" \
        "set_input_transition 0 \[get_ports a\]" \
        "set_load $load \[get_ports y\]" \
        "report_checks -to \[get_ports y\] -format end" \
        "puts \"driver \[get_property \[get_pins driver/Y\] arrival_max_rise\]\""] "\n"]
    close $driver_out
    set verilog_out [open $views_dir/clock_driver.v w]
    puts $verilog_out "module clock_driver (a, y);\n  input a;\n  output y;\n  $driver driver (.A(a), .Y(y));\nendmodule"
    close $verilog_out
    if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $driver_tcl} result] \
            || ![regexp {\ndriver ([0-9.]+)} "\n$result" -> delay]} {
        utl::error FLW 111 "no driver delay for the clock pin $name: [string range $result end-300 end]"
    }
    dict set clock_delays $name $delay
    dict set clock_loads $name $load
}

# Work out each clock's correction
# The block's arrival with the driver, from flow/view_clock_pins.tcl, less
# this session's arrival at the same register clock pins and less the top's
# driver delay. Late arcs take the late figure and early arcs the early one.
set arrival_in [open $views_dir/clock_arrival_$corner.txt]
set flat_arrivals [split [string trim [read $arrival_in]] "\n"]
close $arrival_in
set clock_shifts {}
foreach line $flat_arrivals {
    lassign $line name flat_late flat_early count
    set sinks [all_registers -clock_pins -clock [get_clocks $name]]
    if {[llength $sinks] != $count} {
        utl::error FLW 112 "$name has [llength $sinks] register clock pins here and $count in the block timing"
    }
    set late 0.0
    set early 0.0
    foreach sink $sinks {
        set late [expr {$late + [get_property $sink arrival_max_rise]}]
        set early [expr {$early + [get_property $sink arrival_min_rise]}]
    }
    set delay [dict get $clock_delays $name]
    dict set clock_shifts $name late [expr {$flat_late - $late / $count - $delay}]
    dict set clock_shifts $name early [expr {$flat_early - $early / $count - $delay}]
    puts [format "views: %s driver delay %.1f ps at %s fF, clock correction late %+.1f ps, early %+.1f ps" \
        $name $delay [dict get $clock_loads $name] [dict get $clock_shifts $name late] [dict get $clock_shifts $name early]]
}
if {[dict size $clock_shifts] != [llength [all_clocks]]} {
    utl::error FLW 113 "no clock correction for every clock"
}

# Work out each port's margin
# Setup arcs take the late data and early capture clock, hold arcs the early
# data and late capture clock. An output has one clock-to-output table in the
# raw model, its nominal late value, so it gets a late group with the late
# derate added and an early group less the nominal spread and the early derate.
set margins {}
dict for {port clock} $ports {
    set late_d [dict get $derated $port max]
    set late_n [dict get $nominal $port max]
    if {[llength $late_d] == 0 || [llength $late_n] == 0} {
        utl::error FLW 101 "no timed path through $port for its model arc"
    }
    if {[dict exists $resets $port]} {
        dict set margins $port reset [expr {[dict get $resets $port] - [lindex $late_d 1]}]
        continue
    }
    set early_d [dict get $derated $port min]
    set early_n [dict get $nominal $port min]
    if {[llength $early_d] == 0 || [llength $early_n] == 0} {
        utl::error FLW 102 "no timed hold path through $port for its model arc"
    }
    if {[get_property [get_ports $port] direction] eq "output"} {
        dict set margins $port late [expr {[lindex $late_d 0] - [lindex $late_n 0]}]
        dict set margins $port early [expr {[lindex $late_n 0] - [lindex $early_d 0]}]
    } else {
        dict set margins $port setup [expr {[lindex $late_n 1] - [lindex $late_d 1]}]
        dict set margins $port hold [expr {[lindex $early_n 1] - [lindex $early_d 1]}]
    }
}

# Rewrite the model with the margins
# An output's late and early clock-to-output go into two files, the model
# and its early twin, because a second timing group on the same arc is
# not read by OpenSTA, which keeps the first group's tables for both.
set late_lines {}
set early_lines {}
set port ""
set group {}
foreach line [split $raw_text "\n"] {
    regexp {^    pin\("([^"]+)"\)} $line -> port
    if {[llength $group] == 0 && ![regexp {^      timing\(\) \{$} $line]} {
        lappend late_lines $line
        lappend early_lines $line
        continue
    }
    lappend group $line
    if {$line ne "      \}"} {
        continue
    }
    regexp {timing_type : (\w+);} [join $group "\n"] -> type
    set margin [expr {[dict exists $margins $port] ? [dict get $margins $port] : {}}]
    set shift [expr {[dict exists $ports $port] ? [dict get $clock_shifts [dict get $ports $port]] : {}}]
    switch -glob -- $type {
        setup_* {
            set key [expr {[dict exists $margin reset] ? "reset" : "setup"}]
            set amount [dict get $margin $key]
            if {$key eq "reset"} {
                set worst -1e9
                foreach {- value} [regexp -all -inline {values\("([-0-9.]+)"\)} [join $group "\n"]] {
                    set worst [expr {max($worst, $value)}]
                }
                set amount [expr {$amount - $worst}]
            } else {
                set amount [expr {$amount - [dict get $shift early]}]
            }
            set late_group [shift_tables $group {rise_constraint fall_constraint} $amount]
            set early_group $late_group
        }
        hold_* {
            set amount [expr {[dict get $margin hold] + [dict get $shift late]}]
            set late_group [shift_tables $group {rise_constraint fall_constraint} $amount]
            set early_group $late_group
        }
        rising_edge {
            set late_group [shift_tables $group {cell_rise cell_fall} [expr {[dict get $margin late] + [dict get $shift late]}]]
            set early_group [shift_tables $group {cell_rise cell_fall} \
                [expr {[dict get $shift early] - [dict get $margin early]}]]
        }
        max_clock_tree_path {
            set late_group [shift_tables $group {cell_rise cell_fall} [dict get $clock_shifts $port late]]
            set early_group $late_group
        }
        min_clock_tree_path {
            set late_group [shift_tables $group {cell_rise cell_fall} [dict get $clock_shifts $port early]]
            set early_group $late_group
        }
        default {
            set late_group $group
            set early_group $group
        }
    }
    lappend late_lines {*}$late_group
    lappend early_lines {*}$early_group
    set group {}
}

# Say in the model what was added
set largest {}
foreach key {setup hold late early reset} {
    set values {}
    dict for {port margin} $margins {
        if {[dict exists $margin $key]} {
            lappend values [dict get $margin $key]
        }
    }
    dict set largest $key [format %.1f [tcl::mathfunc::max {*}$values]]
}
set note [join [list \
    "/* Derate margin" \
    " * The arcs carry the block's own on-chip variation (5% early and late on" \
    " * cells and nets, 10% on the SRAMs), which write_timing_model leaves out." \
    " * Each arc was moved by the difference between the derated and the nominal" \
    " * worst path through its port at this corner: setup arcs by the late data" \
    " * and early capture clock (up to [dict get $largest setup] ps), hold arcs by the early" \
    " * data and late capture clock (up to [dict get $largest hold] ps). The clock-to-output" \
    " * tables of lakebed_det_$corner.lib are late, the nominal late value plus up" \
    " * to [dict get $largest late] ps, for setup. Those of lakebed_det_${corner}_early.lib are early, less" \
    " * the nominal spread and the early derate (up to [dict get $largest early] ps), for hold:" \
    " * read them with read_liberty -max and -min. The reset setup arcs hold" \
    " * the derated path and setup time without the clock latency, because" \
    " * their bound ignores it. The model takes its clock pins at the slew that the" \
    " * specification's driver gives them, and every clock arc is moved by the" \
    " * difference between the block's clock arrival with that driver and a top's," \
    " * where the driver meets the lumped pin load: [join [lmap {name shift} $clock_shifts {format {%s %+.1f ps late, %+.1f ps early} $name [dict get $shift late] [dict get $shift early]}] {; }]." \
    " * Do not derate these arcs again. */"] "\n"]
set comment "  comment : \"Arcs carry the block's own derates. Do not derate them again.\";"
foreach {file lines name} [list $lib_file $late_lines lakebed_det_$corner $early_file $early_lines lakebed_det_${corner}_early] {
    set text [join $lines "\n"]
    if {[regsub {\n  comment\s+: "";} $text "\n$comment\n$note" text] != 1} {
        utl::error FLW 103 "no library comment in $raw_file"
    }
    regsub {^library \([^)]+\)} $text "library ($name)" text
    set lib_out [open $file w]
    puts -nonewline $lib_out $text
    close $lib_out
}
dict for {key value} $largest {
    puts "views: largest $key margin $value ps"
}
