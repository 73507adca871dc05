# Detailed route of an ECO round
#
# Routes the database that flow/eco.tcl wrote before its detailed route, in
# a session of its own, then fills the rows and writes the round's result.
# The router can stop with DRT-1231, a pin without access point, on a cell
# beside the new cells whose nets were not touched: the old wires around it
# leave the pin no access. The route then ends with FLW 83 and names the
# cell in ECO_CLEAR; flow/eco_route.sh starts a new session, which removes
# the wires of every net on each cell named there before it routes. The
# attempt given as ECO_ATTEMPT "all" removes every signal wire and routes
# the whole block again on its global routes.

source flow/settings.tcl

set eco_round $::env(ECO_ROUND)
set eco_unrouted $::env(ECO_UNROUTED)
set eco_output $::env(ECO_OUTPUT)
set eco_clear $::env(ECO_CLEAR)
set eco_attempt $::env(ECO_ATTEMPT)
read_db $eco_unrouted
set block [ord::get_db_block]

set route_flag [open $eco_unrouted.route]
set route_needed [string trim [read $route_flag]]
close $route_flag
if {$route_needed ni {0 1}} {
    utl::error FLW 84 "unreadable route flag in $eco_unrouted.route: $route_needed"
}

proc clear_wires {net} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}

if {$route_needed} {
    # Remove the wires on the cells that had no access point
    set cleared 0
    if {$eco_attempt eq "all"} {
        foreach net [$block getNets] {
            incr cleared [clear_wires $net]
        }
        puts "eco_route: attempt all, removed the wires of $cleared nets, routing the block on its global routes"
    } else {
        set clear_in [open $eco_clear]
        set inst_names [split [string trim [read $clear_in]] "\n"]
        close $clear_in
        foreach inst_name $inst_names {
            # The names keep the backslashes of the router's log, which are
            # part of most names in the database but not of all.
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 81 "eco_route: no instance $inst_name in $eco_clear"
            }
            foreach iterm [$inst getITerms] {
                incr cleared [clear_wires [$iterm getNet]]
            }
        }
        puts "eco_route: attempt $eco_attempt, removed the wires of $cleared nets on [llength $inst_names] cells without access point"
    }

    # Route
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $build_dir/7_${eco_round}_eco_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
            set clear_out [open $eco_clear a]
            puts $clear_out $inst_name
            close $clear_out
            utl::error FLW 83 "eco_route: $inst_name/$pin_name has no access point"
        }
        utl::error FLW 80 "eco_route: detailed route failed: $message"
    }
} else {
    set drc_report [open $build_dir/7_${eco_round}_eco_drc.rpt w]
    close $drc_report
    puts "eco_route: nothing to route in round $eco_round"
}

# Fill the rows
filler_placement {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Report
report_design_area
set violations 0
set drc [open $build_dir/7_${eco_round}_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "eco: $violations DRC violations left by the router"

write_db $eco_output
puts "eco: round $eco_round wrote $eco_output"
