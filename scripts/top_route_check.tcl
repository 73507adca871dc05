# Routed top checks

set top [ord::get_db_block]
set run_dir $::env(RUN_DIR)
set errors 0

# Check that every signal pin of the block has its cell
set block [$top findInst u_block]
set pins 0
foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        puts "top_route: FAIL, u_block/[[$iterm getMTerm] getName] has no net to its own cell"
        incr errors
        continue
    }
    incr pins
}
if {$pins == 0} {
    puts "top_route: FAIL, no signal pin of u_block is connected"
    incr errors
}

# Count the router's markers
set report $run_dir/route_drc.rpt
set category [$top findMarkerCategory DRC]
if {![file exists $report] || $category eq "NULL"} {
    puts "top_route: FAIL, no DRC report $report or no DRC markers in the database"
    exit 1
}
set report_in [open $report]
set report_markers [regexp -all -line {^\s*violation type:} [read $report_in]]
close $report_in
set markers [$category getMarkerCount]
if {$markers != 0 || $report_markers != 0} {
    puts "top_route: FAIL, $markers DRC markers in the database and $report_markers in $report"
    incr errors
}

# Check that no two cells overlap
# The router reports no marker between two pins that it did not draw, so two
# cells stacked on one site can leave none (release 1.1 record). The cells'
# boxes are swept from west to east, and any pair that shares area fails.
set boxes {}
foreach inst [$top getInsts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
set overlaps 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax1 ay1 ax2 ay2 aname
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] bx1 by1 bx2 by2 bname
        if {$bx1 >= $ax2} {
            break
        }
        if {$by1 < $ay2 && $ay1 < $by2} {
            if {$overlaps < 5} {
                puts "top_route: FAIL, $aname and $bname overlap"
            }
            incr overlaps
        }
    }
}
if {$overlaps > 0} {
    puts "top_route: FAIL, $overlaps pairs of cells overlap"
    incr errors
}

# Join touching shapes of one net
# A via is one shape on all of its layers, and each pin of a cell one shape
# on all of its rectangles. Shapes are {owner layer x1 y1 x2 y2}.
proc find {parents item} {
    while {[dict get $parents $item] != $item} {
        set item [dict get $parents $item]
    }
    return $item
}

proc net_pieces {shapes} {
    set parents {}
    foreach shape $shapes {
        dict set parents [lindex $shape 0] [lindex $shape 0]
    }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] owner layer x1 y1 x2 y2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] other other_layer ox1 oy1 ox2 oy2
            if {$layer eq $other_layer && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                dict set parents [find $parents $owner] [find $parents $other]
            }
        }
    }
    set pieces {}
    foreach owner [dict keys $parents] {
        dict lappend pieces [find $parents $owner] $owner
    }
    return [dict values $pieces]
}

proc via_boxes {via x y} {
    set outline [$via getBBox]
    set dx [expr {$x - [$outline xMin]}]
    set dy [expr {$y - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# Read the block's obstructions in the top
# The router takes an obstruction that overlaps a pin of the block as part of
# that pin, so a wire through it is no marker. Each wire is therefore held to
# the cut-out spacing from the obstructions on the pin layers, and to the
# layer's minimum spacing on the others.
set block_x [lindex [$block getOrigin] 0]
set block_y [lindex [$block getOrigin] 1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set obstructions {}
set clearances {}
foreach box [[$block getMaster] getObstructions] {
    set layer [$box getTechLayer]
    set name [$layer getName]
    dict lappend obstructions $name [list \
        [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
        [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
    if {$name in [list $pin_layer_side $pin_layer_edge]} {
        dict set clearances $name [expr {round($pin_cutout_spacing * $dbu)}]
    } else {
        dict set clearances $name [$layer getSpacing]
    }
}
if {[dict size $obstructions] == 0} {
    puts "top_route: FAIL, u_block has no obstructions"
    exit 1
}

proc too_close {layer x1 y1 x2 y2} {
    upvar obstructions obstructions clearances clearances
    if {![dict exists $obstructions $layer]} {
        return 0
    }
    set clearance [dict get $clearances $layer]
    foreach box [dict get $obstructions $layer] {
        lassign $box ox1 oy1 ox2 oy2
        if {$x1 - $clearance < $ox2 && $x2 + $clearance > $ox1 && $y1 - $clearance < $oy2 && $y2 + $clearance > $oy1} {
            return 1
        }
    }
    return 0
}

# Check that each net's wire and pins form one piece
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set connected 0
foreach net [$top getNets] {
    set shapes {}
    foreach iterm [$net getITerms] {
        set owner "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list $owner [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "top_route: FAIL, net [$net getName] has no wire"
        incr errors
        continue
    }
    set index 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr index
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [via_boxes $via [$shape xMin] [$shape yMin]] {
                    lappend shapes [list wire$index {*}$box]
                }
            } else {
                lappend shapes [list wire$index [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set close {}
    foreach shape $shapes {
        if {[string match wire* [lindex $shape 0]] && [too_close {*}[lrange $shape 1 end]]} {
            lappend close [lindex $shape 1]
        }
    }
    if {[llength $close] > 0} {
        puts "top_route: FAIL, net [$net getName] has [llength $close] shapes too close to a u_block obstruction on [lsort -unique $close]"
        incr errors
    }
    set pieces [net_pieces $shapes]
    if {[llength $pieces] != 1} {
        set ends [lmap piece $pieces {lsearch -all -inline -not -glob $piece wire*}]
        puts "top_route: FAIL, net [$net getName] is open, [llength $pieces] pieces, pins apart: [join [lmap end $ends {expr {$end eq {} ? {(wire only)} : [join $end { and }]}}] {, }]"
        incr errors
        continue
    }
    incr connected
}

if {$errors > 0} {
    puts "top_route: FAIL, $errors faults in the routed top"
    exit 1
}
puts "top_route: PASS, $pins signal pins of u_block reached, no cells overlapping, $connected nets in one piece each, $pin_cutout_spacing um clear of the block obstructions on $pin_layer_side and $pin_layer_edge and minimum spacing clear on the other layers, $markers DRC markers"
