# Boundary timing of the block, flat or as views in a top

set side $::env(TIMING_SIDE)
set corner $::env(CORNER)
set run_dir $::env(RUN_DIR)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set resolved_sdc $views_dir/lakebed_det_func.sdc
set flat_file $run_dir/flat_$corner.txt

proc fail {message} {
    puts "top_timing: FAIL, $message"
    exit 1
}

proc need {file} {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

need $resolved_sdc
need signoff/lakebed_det.limits.toml

# Read the driver and load of every port
set limits_in [open signoff/lakebed_det.limits.toml]
set limits [read $limits_in]
close $limits_in
if {![regexp {\ndriver = "([^"]+)"\s*\nload_ff = ([0-9.]+)} $limits -> driver load]} {
    fail "no port driver and load in signoff/lakebed_det.limits.toml"
}

# Take another driver if one is given
# The models are calibrated for the driver of the limits, so with any other
# driver the differences are only measured, against no tolerance or bound.
set measure [expr {[info exists ::env(DRIVER)] && $::env(DRIVER) ne ""}]
if {$measure} {
    set driver $::env(DRIVER)
}

# Boundary groups
# The resets are checked against their one-period bound, for setup only, as
# the constraints check no hold on them. The scan ports serve the shift mode.
set groups {
    smp_*     inputs  {smp_*}                                   {setup hold}
    rdb_in    inputs  {rdb_in*}                                 {setup hold}
    reg_in    inputs  {reg_req reg_write reg_addr* reg_wdata*}  {setup hold}
    dec_*     outputs {dec_*}                                   {setup hold}
    rdb_out   outputs {rdb_out*}                                {setup hold}
    reg_out   outputs {reg_ack reg_rdata*}                      {setup hold}
    rst_n     inputs  {rst_n}                                   {setup}
    reg_rst_n inputs  {reg_rst_n}                               {setup}
}
set path_delays {setup max hold min}

proc group_slack {kind ports delay} {
    set end [expr {$kind eq "inputs" ? "-from" : "-to"}]
    set paths [find_timing_paths $end [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no constrained $delay path for $ports"
    }
    return [get_property [lindex $paths 0] slack]
}

# Read the corner's cell views
# The FF corner ships two SIMPLE RVT libraries, and the oldest is the one the platform uses.
suppress_message STA 1212
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
if {[llength [get_lib_cells -quiet */$driver]] == 0} {
    fail "no lib cell $driver at $corner"
}
puts "top_timing: $driver drives every input at $corner"

# Time the block flat
# The resolved SDC refers the port budgets to registers near the mean clock
# arrival. Their arrivals go to the top, which has no such register.
if {$side eq "flat"} {
    set odb $::env(SCRIPTS_ODB)
    set spef $::env(SCRIPTS_SPEF)
    need $odb
    need $spef
    puts "top_timing: reading $odb at $corner"
    read_db $odb
    read_sdc $resolved_sdc
    set_driving_cell -lib_cell $driver [all_inputs]
    set_load $load [all_outputs]
    puts "top_timing: reading $spef"
    read_spef $spef

    source /opt/signoff/sdc.tcl
    sta::worst_slack_cmd max
    set flat_out [open $flat_file w]
    puts $flat_out "driver $driver"
    set sdc_in [open $resolved_sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc_in]]]
    close $sdc_in
    foreach clause $references {
        regexp {\{([^\}]+)\}} $clause -> name
        set vertex [lindex [[get_pins $name] vertices] 0]
        set arrival {}
        foreach extreme {min max} {
            set edges [::clock_arrival::edges $vertex rise $extreme]
            if {[dict size $edges] != 1} {
                fail "no single clock arrival at $name"
            }
            lappend arrival [format %.3f [expr {[lindex [dict values $edges] 0] * 1e12}]]
        }
        puts $flat_out "reference $name $arrival"
        puts "top_timing: reference $name arrives at $arrival ps (early, late)"
    }
    foreach {name kind ports checks} $groups {
        foreach check $checks {
            puts $flat_out "slack $check $name [group_slack $kind $ports [dict get $path_delays $check]]"
        }
    }
    close $flat_out
    puts "top_timing: wrote $flat_file"
    exit 0
}

# Build the top
# The top's ports bear the block's pin names, so the resolved SDC applies
# unchanged apart from its reference pins.
set lef $views_dir/lakebed_det.lef
set model $::env(MODEL)
set early_model $::env(EARLY_MODEL)
need $lef
need $model
need $early_model
need $flat_file
set lef_in [open $lef]
set ports {}
set name ""
foreach line [split [read $lef_in] "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        continue
    }
    if {$name ne "" && [regexp {DIRECTION (INPUT|OUTPUT|INOUT)} $line -> direction]} {
        regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
        if {![dict exists $ports $base]} {
            dict set ports $base [list [string tolower $direction] -1]
        }
        if {$bit ne "" && $bit > [lindex [dict get $ports $base] 1]} {
            dict set ports $base [list [string tolower $direction] $bit]
        }
        set name ""
    }
}
close $lef_in
set top_v $run_dir/lakebed_top.v
set top_out [open $top_v w]
puts $top_out "module lakebed_top ([join [dict keys [dict filter $ports script {base info} {expr {[lindex $info 0] ne "inout"}}]] ", "]);"
set connections {}
dict for {base info} $ports {
    lassign $info direction high
    if {$direction eq "inout"} {
        continue
    }
    puts $top_out [expr {$high < 0 ? "  $direction $base;" : "  $direction \[$high:0\] $base;"}]
    lappend connections ".$base\($base\)"
}
puts $top_out "  lakebed_det u_det ([join $connections ", "]);"
puts $top_out "endmodule"
close $top_out

# Read the late model for setup and its early twin for hold
puts "top_timing: reading $lef, $model and $early_model"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty -max $model
read_liberty -min $early_model
read_verilog $top_v
link_design lakebed_top

# Refer the budgets to the reference registers' arrivals
# An input arrives that much later than the budget, and an output is
# required that much later, as with the reference pin in the flat block.
set flat_in [open $flat_file]
set flat_slack {}
set reference {}
set flat_driver ""
foreach line [split [read $flat_in] "\n"] {
    switch -- [lindex $line 0] {
        driver {set flat_driver [lindex $line 1]}
        reference {dict set reference [lindex $line 1] [lrange $line 2 3]}
        slack {dict set flat_slack [lindex $line 1] [lindex $line 2] [lindex $line 3]}
        "" {}
        default {fail "unparsed line in $flat_file: $line"}
    }
}
close $flat_in
if {$flat_driver ne $driver} {
    fail "the flat block in $flat_file was timed with the driver '$flat_driver', not $driver"
}
set sdc_in [open $resolved_sdc]
set top_sdc $run_dir/top_$corner.sdc
set sdc_out [open $top_sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay) ([0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command value before pin after]} {
        if {![dict exists $reference $pin]} {
            fail "no flat arrival for the reference pin $pin"
        }
        set arrival [lindex [dict get $reference $pin] [expr {[string match "* -max *" " $before "] ? 1 : 0}]]
        if {$command eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
        }
        set line "$command [expr {$value + $arrival}] $before $after"
    }
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $top_sdc
set_driving_cell -lib_cell $driver [all_inputs]
set_load $load [all_outputs]

# Keep the SDC's derates off the model
# The resolved SDC derates every cell, and the model's arcs already carry
# the block's derates, so they are set back to 1.0 on the model alone.
set model_cells [get_lib_cells */lakebed_det]
if {[llength $model_cells] == 0} {
    fail "no lakebed_det cell in $model"
}
foreach extreme {early late} {
    set_timing_derate -$extreme 1.0 -cell_delay $model_cells
}

# Compare each group with the flat block
# A group may read at most the tolerance better than the flat block, and at
# most the pessimism bound worse.
set tolerance [expr {double($::env(TOLERANCE_PS))}]
set bound [expr {double($::env(BOUND_PS))}]
set failed 0
foreach {name kind ports checks} $groups {
    foreach check $checks {
        if {![dict exists $flat_slack $check $name]} {
            fail "no flat $check slack of $name at $corner in $flat_file"
        }
        set flat [dict get $flat_slack $check $name]
        set top [group_slack $kind $ports [dict get $path_delays $check]]
        set difference [expr {$top - $flat}]
        puts [format "top_timing: %s %-5s %-9s top %8.1f ps, flat %8.1f ps, difference %+6.1f ps" \
            $corner $check $name $top $flat $difference]
        if {$measure} {
            continue
        }
        if {$difference > $tolerance} {
            puts [format "top_timing: FAIL, %s %s %s reads %.1f ps better than the flat block, over the tolerance of %.1f ps" \
                $corner $check $name $difference $tolerance]
            incr failed
        } elseif {$difference < -$bound} {
            puts [format "top_timing: FAIL, %s %s %s reads %.1f ps worse than the flat block, over the bound of %.1f ps" \
                $corner $check $name [expr {-$difference}] $bound]
            incr failed
        }
    }
}
if {$measure} {
    puts "top_timing: $corner measured with $driver"
    exit 0
}
if {$failed > 0} {
    fail "$failed checks at $corner differ from the flat block beyond the tolerance or the bound"
}
puts "top_timing: $corner within $tolerance ps better and $bound ps worse than the flat block"
