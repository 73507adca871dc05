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

# Time the specification's driver at each pin's model load
# A top drives each model pin, a lumped load, with the specification's
# driver, while in the block that driver meets the pin's wire, and the
# model's scalar arcs take the pin as an ideal edge. A small session of its
# own times one driver for each clock and input pin at the pin's capacitance.
set limits_in [open signoff/lakebed_det.limits.toml]
if {![regexp {\ndriver = "([^"]+)"} [read $limits_in] -> driver]} {
    utl::error FLW 109 "no port driver in signoff/lakebed_det.limits.toml"
}
close $limits_in
set driven {}
foreach clock [all_clocks] {
    lappend driven [get_name $clock]
}
dict for {port clock} $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
        lappend driven $port
    }
}
set verilog_lines [list "module pin_drivers ([join [lmap index [lsearch -all $driven *] {format "a%d, y%d" $index $index}] {, }]);"]
set driver_lines [list "read_lef $tech_lef" "read_lef [lindex $cell_lefs 0]" \
    "read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_2*]] 0]" \
    "read_verilog $views_dir/pin_drivers_$corner.v" "link_design pin_drivers" \
    "create_clock -name virtual -period 1000" \
    "set_input_delay 0 -clock virtual \[all_inputs\]" "set_input_transition 0 \[all_inputs\]"]
set index 0
foreach name $driven {
    set quoted [regsub -all {[][\\^$.|?*+(){}]} $name {\\&}]
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);} $quoted]
    if {![regexp $pattern $raw_text -> load]} {
        utl::error FLW 110 "no capacitance of the pin $name in $raw_file"
    }
    lappend verilog_lines "  input a$index;" "  output y$index;" "  $driver driver$index (.A(a$index), .Y(y$index));"
    lappend driver_lines "set_load $load \[get_ports y$index\]"
    incr index
}
lappend verilog_lines "endmodule"
lappend driver_lines "report_checks -format end > /dev/null" \
    "for {set index 0} {\$index < $index} {incr index} {
        set pin \[get_pins driver\$index/Y\]
        puts \"driver \$index \[get_property \$pin arrival_max_rise\] \[get_property \$pin arrival_max_fall\]\"
    }"
set verilog_out [open $views_dir/pin_drivers_$corner.v w]
puts $verilog_out [join $verilog_lines "\n"]
close $verilog_out
set driver_out [open $views_dir/pin_drivers_$corner.tcl w]
puts $driver_out [join $driver_lines "\n"]
close $driver_out
if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $views_dir/pin_drivers_$corner.tcl} result]} {
    utl::error FLW 111 "the pin driver session failed: [string range $result end-300 end]"
}
set pin_delays {}
foreach {- index rise fall} [regexp -all -inline -line {^driver (\d+) ([0-9.]+) ([0-9.]+)$} $result] {
    dict set pin_delays [lindex $driven $index] [list [expr {max($rise, $fall)}] [expr {min($rise, $fall)}] $rise]
}
if {[dict size $pin_delays] != [llength $driven]} {
    utl::error FLW 112 "the pin driver session timed [dict size $pin_delays] of [llength $driven] pins"
}

# Take the model's mean clock arrival at the registers
proc mean_arrivals {} {
    set means {}
    foreach clock [all_clocks] {
        set sinks [all_registers -clock_pins -clock $clock]
        if {[llength $sinks] == 0} {
            utl::error FLW 108 "no register clock pins of [get_name $clock]"
        }
        set late 0.0
        set early 0.0
        foreach sink $sinks {
            set late [expr {$late + [get_property $sink arrival_max_rise]}]
            set early [expr {$early + [get_property $sink arrival_min_rise]}]
        }
        dict set means [get_name $clock] [list [expr {$late / [llength $sinks]}] [expr {$early / [llength $sinks]}]]
    }
    return $means
}
set model_arrivals [mean_arrivals]

# Time the block with the specification's drivers
# The driving cells take the place of the clock pins' slews. The derates
# stay off, so that these are nominal figures like the model's.
foreach line [regexp -all -inline -line {^set_driving_cell .*$} $sdc_text] {
    eval $line
}
set driven_block [measure_ports $ports [dict keys $resets]]
set block_arrivals [mean_arrivals]

# Work out each pin's boundary correction
# A top reads a port's check from the model's nominal slack and the driver
# delays at the clock pin and the data pin. The correction is that reading
# less the block's nominal slack with the drivers, so that it holds the
# driver's effect on the block's wires and first cells. The clock-tree arcs
# move by the mean arrival at the registers in the same way. The resets
# take none: their arcs hold the derated path to the bound, which a top
# reads within a few picoseconds of the block.
set clock_shifts {}
dict for {name arrivals} $block_arrivals {
    lassign [dict get $pin_delays $name] - - delay
    lassign [dict get $model_arrivals $name] model_late model_early
    lassign $arrivals block_late block_early
    dict set clock_shifts $name late [expr {$block_late - $model_late - $delay}]
    dict set clock_shifts $name early [expr {$block_early - $model_early - $delay}]
    puts [format "views: %s driver delay %.1f ps, clock-tree correction late %+.1f ps, early %+.1f ps" \
        $name $delay [dict get $clock_shifts $name late] [dict get $clock_shifts $name early]]
}
set boundary {}
dict for {port clock} $ports {
    set clock_delay [lindex [dict get $pin_delays $clock] 2]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach delay {max min} {
        if {$port in [dict keys $resets]} {
            continue
        }
        set model [dict get $nominal $port $delay]
        set block [dict get $driven_block $port $delay]
        if {[llength $model] == 0 || [llength $block] == 0} {
            utl::error FLW 114 "no $delay path through $port with the drivers"
        }
        if {$input && $delay eq "max"} {
            lassign [dict get $pin_delays $port] data_late
            dict set boundary $port setup [expr {[lindex $model 1] + $clock_delay - $data_late - [lindex $block 1]}]
        } elseif {$input} {
            lassign [dict get $pin_delays $port] - data_early
            dict set boundary $port hold [expr {[lindex $model 1] + $data_early - $clock_delay - [lindex $block 1]}]
        } else {
            dict set boundary $port [expr {$delay eq "max" ? "late" : "early"}] \
                [expr {[lindex $block 0] - [lindex $model 0] - $clock_delay}]
        }
    }
}
foreach key {setup hold late early} {
    set values {}
    dict for {port correction} $boundary {
        if {[dict exists $correction $key]} {
            lappend values [dict get $correction $key]
        }
    }
    puts [format "views: %s boundary correction from %+.1f to %+.1f ps over %d pins" $key \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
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
    set correction [expr {[dict exists $boundary $port] ? [dict get $boundary $port] : {}}]
    switch -glob -- $type {
        setup_* {
            set key [expr {[dict exists $margin reset] ? "reset" : "setup"}]
            set amount [dict get $margin $key]
            if {$key eq "setup"} {
                set amount [expr {$amount + [dict get $correction setup]}]
            } else {
                set worst -1e9
                foreach {- value} [regexp -all -inline {values\("([-0-9.]+)"\)} [join $group "\n"]] {
                    set worst [expr {max($worst, $value)}]
                }
                set amount [expr {$amount - $worst}]
            }
            set late_group [shift_tables $group {rise_constraint fall_constraint} $amount]
            set early_group $late_group
        }
        hold_* {
            set amount [expr {[dict get $margin hold] + [dict get $correction hold]}]
            set late_group [shift_tables $group {rise_constraint fall_constraint} $amount]
            set early_group $late_group
        }
        rising_edge {
            set late_group [shift_tables $group {cell_rise cell_fall} \
                [expr {[dict get $margin late] + [dict get $correction late]}]]
            set early_group [shift_tables $group {cell_rise cell_fall} \
                [expr {[dict get $correction early] - [dict get $margin early]}]]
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
proc boundary_range {key} {
    upvar boundary boundary
    set values {}
    dict for {port correction} $boundary {
        if {[dict exists $correction $key]} {
            lappend values [dict get $correction $key]
        }
    }
    return [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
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
    " * specification's driver ($driver) gives them. Every port arc is then moved by" \
    " * the difference between the block's nominal timing with that driver on each" \
    " * input and a top's, which adds the driver's delay into this model's pin" \
    " * load: setup from [boundary_range setup], hold from [boundary_range hold], late" \
    " * output from [boundary_range late] and early output from [boundary_range early] ps." \
    " * The reset arcs take no such correction. The clock-tree arcs move by the mean clock arrival" \
    " * at the registers: [join [lmap {name shift} $clock_shifts {format {%s %+.1f ps late, %+.1f ps early} $name [dict get $shift late] [dict get $shift early]}] {; }]." \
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
