# Synthesis with the hierarchy kept

yosys -import

proc fail {message} {
    puts "cell_breakdown_hierarchy: FAIL, $message"
    exit 1
}

proc progress {message} {
    puts "cell_breakdown_hierarchy: $message"
    flush stdout
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set rtlil $::env(HIERARCHY_RTLIL)
set constraints $::env(HIERARCHY_CONSTR)
set flat_units $::env(HIERARCHY_FLAT_UNITS)
set out_dir $::env(HIERARCHY_OUT)
foreach path [list $rtlil $constraints $flat_units] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out_dir

# Read the flat breakdown
# The flat rule's shared, scan and tie cells are set against the top level.
set unit_names {det_input det_bmu det_acs det_coef det_traceback det_seed det_regs det_reg_port
    det_passthru lakebed_det}
set flat {}
set file [open $flat_units]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] key cells flops area
    if {$key in {shared scan tie}} {
        set key lakebed_det
    }
    if {$key ni $unit_names} {
        fail "unknown row $key in $flat_units"
    }
    dict incr flat $key $cells
}
close $file
foreach unit $unit_names {
    if {![dict exists $flat $unit]} {
        fail "$flat_units has no row for $unit"
    }
}

# Libraries and don't-use list of the flow's synthesis
set lib_args {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt library at SS, found [llength $found]"
        }
        lappend lib_args -liberty [lindex $found 0]
    }
}
lappend lib_args -liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib -liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
    lappend dont_use -dont_use $cell
}

# Map as the flow does, without flattening
progress "mapping $rtlil with the hierarchy kept"
read_rtlil $rtlil
hierarchy -check -top lakebed_det
synth -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top lakebed_det -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constraints -D 1066.6
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
tee -q -o $out_dir/hierarchy_stat.txt stat {*}$lib_args

# Sum the modules by unit
# Every module is named after its instance path, so a module inside a unit
# counts for that unit. Macros are left out, as in the flat breakdown.
set units {
    u_input det_input u_bmu det_bmu u_acs det_acs u_coef det_coef u_traceback det_traceback
    u_seed det_seed u_regs det_regs u_reg_port det_reg_port u_passthru det_passthru u_rst_sync lakebed_det
}
set stat [open $out_dir/hierarchy_stat.txt]
set module ""
set rows {}
while {[gets $stat line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        continue
    }
    if {$module eq "" || $module eq "design hierarchy"} {
        continue
    }
    if {![regexp {^\s+([0-9]+)\s+([0-9.eE+-]+)\s+(\S+)$} $line -> count area cell]} {
        continue
    }
    if {[string match fakeram* $cell]} {
        continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
        continue
    }
    if {$module eq "lakebed_det"} {
        set unit lakebed_det
    } elseif {[regexp {lakebed_det\.(u_[a-z_]+)} $module -> prefix] && [dict exists $units $prefix]} {
        set unit [dict get $units $prefix]
    } else {
        fail "cannot place module $module in a unit"
    }
    set flops [expr {[string match DFF* $cell] ? $count : 0}]
    if {![dict exists $rows $unit]} {
        dict set rows $unit [list 0 0 0.0]
    }
    lassign [dict get $rows $unit] old_cells old_flops old_area
    dict set rows $unit [list [expr {$old_cells + $count}] [expr {$old_flops + $flops}] [expr {$old_area + $area}]]
}
close $stat
if {[dict size $rows] == 0} {
    fail "no cell counts in $out_dir/hierarchy_stat.txt"
}

# Compare with the flat breakdown
set report [open $out_dir/hierarchy_units.tsv w]
puts $report "unit\tflat_cells\thierarchy_cells\thierarchy_flops\thierarchy_area_um2"
puts [format "%-16s %9s %9s %7s %10s %7s" unit flat hierarchy flops "area um2" change]
set total_flat 0
set total_hierarchy 0
foreach unit $unit_names {
    if {![dict exists $rows $unit]} {
        fail "no module of $unit in the hierarchy"
    }
    lassign [dict get $rows $unit] cells flops area
    set flat_cells [dict get $flat $unit]
    incr total_flat $flat_cells
    incr total_hierarchy $cells
    puts [format "%-16s %9d %9d %7d %10.1f %+6.0f%%" $unit $flat_cells $cells $flops $area \
        [expr {100.0 * ($cells - $flat_cells) / $flat_cells}]]
    puts $report [format "%s\t%d\t%d\t%d\t%.3f" $unit $flat_cells $cells $flops $area]
}
close $report
puts [format "%-16s %9d %9d %28s %+6.0f%%" total $total_flat $total_hierarchy "" \
    [expr {100.0 * ($total_hierarchy - $total_flat) / $total_flat}]]
progress "wrote $out_dir/hierarchy_units.tsv"
puts "cell_breakdown_hierarchy: PASS"
