# Netlist queries shared by the stages

proc single_stage {inst} {
    return [regexp {^(BUF|INV|HB)[x0-9]} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[single_stage $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The second stage of a synchronizer is named like its first with q for stage1_q.
proc is_sync_first_stage {name} {
    return [string match {*sync*.stage1_q*} $name]
}

proc sync_second_stage {name} {
    set block [ord::get_db_block]
    foreach replacement {.q .stage2_q} {
        set inst [$block findInst [string map [list .stage1_q $replacement] $name]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Follow a net through buffers and inverters and return the scan inputs and
# scan output ports that it reaches.
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads port:[$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend loads $inst
            } elseif {[single_stage $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}
