# Scan chain trace

set odb $::env(SCRIPTS_ODB)
set chain_file $::env(CHAIN_FILE)
file delete -force $chain_file
if {![file exists $odb]} {
    puts "scan_shift: FAIL, no database $odb"
    exit 1
}
puts "scan_shift: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc chain_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $inversions]
        } elseif {[string match INV* $master_name]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# Count the scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

# Walk every chain from scan_in to scan_out
set chains {}
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inversions 0
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [chain_loads $net 0]}]
        if {[llength $loads] != 1} {
            if {$length == 0 && [llength $loads] == 0} {
                puts "scan_shift: FAIL, scan_in\[$index\] reaches no scan flop, so the chains are not stitched"
            } else {
                puts "scan_shift: FAIL, chain $index has [llength $loads] loads after $length flops: $loads"
            }
            exit 1
        }
        lassign [lindex $loads 0] kind object extra
        incr inversions $extra
        if {$kind eq "port"} {
            break
        }
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {$object ne "scan_out\[$index\]"} {
        puts "scan_shift: FAIL, chain $index ends on $object"
        exit 1
    }
    puts "scan_shift: chain $index, $length flops, $inversions inversions"
    lappend chains "$index $length [expr {$inversions % 2}]"
    incr chained $length
}

# Every scan flop must sit on one chain
if {[llength $chains] == 0 || $chained != $flops} {
    puts "scan_shift: FAIL, [llength $chains] chains hold $chained of $flops scan flops"
    exit 1
}
set channel [open $chain_file w]
puts $channel [join $chains "\n"]
close $channel
puts "scan_shift: [llength $chains] chains hold all $flops scan flops, written to $chain_file"
