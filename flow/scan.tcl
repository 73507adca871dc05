# Scan flop swap

source flow/settings.tcl
source flow/timing.tcl

read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable and a tie-low for the scan inputs
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tied]
[$tie findITerm L] connect $tie_net

# Swap the flops
# SDFHx1 to x3 share D, CLK and QN with DFFHQNx1 to x3, so every flop keeps
# its name, drive, Vt, connections and region and gains SE and SI. The odb
# swap refuses masters with more pins, so each flop is made anew.
proc replace_flop {inst scan_master scan_enable tie_net} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
        $group addInst $flop
    }
}

set stage_one_pattern {u_passthru.stage1_q*}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    if {[string match $stage_one_pattern [$inst getName]] && $drive eq "x1"} {
        set drive x2
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 20 "no SDFH$drive for [$inst getName] ($master_name)"
    }
    replace_flop $inst $scan_master $scan_enable $tie_net
    incr swapped
}
puts "scan: swapped $swapped flops"

# Stop on any other register
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        utl::error FLW 21 "[$inst getName] is a $master_name, which has no scan twin"
    }
}

# Split the tie net, one tie cell a flop
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]

# Report the pass-through stage one
set stage_one_drives {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match $stage_one_pattern [$inst getName]] && [string match SDFH* $master_name]} {
        dict incr stage_one_drives $master_name
    }
}
puts "scan: pass-through stage one $stage_one_drives"

write_db $build_dir/2_scan.odb
puts "scan: wrote $build_dir/2_scan.odb"
