# Abstract pin cut-outs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set spacing [expr {round($pin_cutout_spacing * $dbu)}]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Grow each signal pin by the spacing inside the die
set cutouts {}
set cutout_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict lappend cutouts $layer [list \
                [expr {max(0, [$box xMin] - $spacing)}] \
                [expr {max(0, [$box yMin] - $spacing)}] \
                [expr {min($die_width, [$box xMax] + $spacing)}] \
                [expr {min($die_height, [$box yMax] + $spacing)}] \
                [[$bterm getNet] getName]]
        }
    }
}
puts "views: [llength [concat {*}[dict values $cutouts]]] pin cut-outs on [dict keys $cutouts], [format %.3f [expr {double($spacing) / $dbu}]] um around each pin"

# Find block metal of another net inside a cut-out
# Only shapes within the cut-out depth of a die edge are compared.
set depth [expr {round(($pin_length + $pin_cutout_spacing) * $dbu)}]
proc near_edge {x1 y1 x2 y2} {
    upvar depth depth die_width die_width die_height die_height
    return [expr {$x1 < $depth || $y1 < $depth || $x2 > $die_width - $depth || $y2 > $die_height - $depth}]
}
proc check_shape {layer x1 y1 x2 y2 net_name} {
    upvar cutouts cutouts intrusions intrusions
    if {![dict exists $cutouts $layer]} {
        return
    }
    foreach cutout [dict get $cutouts $layer] {
        lassign $cutout cx1 cy1 cx2 cy2 pin_net
        if {$net_name ne $pin_net && $x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
            lappend intrusions "$net_name on $layer in the cut-out of $pin_net"
        }
    }
}

# Place a via's layer shapes at the lower left corner of its outline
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

set intrusions {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {![near_edge {*}$box]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach via_box [via_boxes $via {*}[lrange $box 0 1]] {
                        check_shape {*}$via_box $net_name
                    }
                } else {
                    check_shape [[$shape getTechLayer] getName] {*}$box $net_name
                }
            }
        }
    }
    foreach special_wire [$net getSWires] {
        foreach sbox [$special_wire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[near_edge {*}$box]} {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    foreach via_box [via_boxes $via {*}[lrange $box 0 1]] {
                        check_shape {*}$via_box $net_name
                    }
                } else {
                    check_shape [[$sbox getTechLayer] getName] {*}$box $net_name
                }
            }
        }
    }
}

# Treat every instance outline as metal on each cut-out layer
foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    if {[near_edge {*}$box]} {
        foreach layer [dict keys $cutouts] {
            check_shape $layer {*}$box "instance [$inst getName]"
        }
    }
}

if {[llength $intrusions] > 0} {
    foreach intrusion [lrange $intrusions 0 19] {
        puts "views: FAIL, $intrusion"
    }
    utl::error FLW 101 "[llength $intrusions] shapes of other nets lie in the pin cut-outs"
}
puts "views: no metal of another net lies in a pin cut-out"

# Cover the die minus the cut-outs of one layer
# The sweep runs across the pins' edges, so that each edge gives one strip of
# rectangles between its cut-outs. Coordinates are swapped for a vertical
# layer, whose pins lie on the north and south edges.
proc open_rectangles {width height holes} {
    set edges [list 0 $width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set bottom 0
        foreach hole [lsort -integer -index 1 $holes] {
            lassign $hole x1 y1 x2 y2
            if {$x1 < $right && $x2 > $left} {
                if {$y1 > $bottom} {
                    lappend rectangles [list $left $bottom $right $y1]
                }
                set bottom [expr {max($bottom, $y2)}]
            }
        }
        if {$bottom < $height} {
            lappend rectangles [list $left $bottom $right $height]
        }
    }
    return $rectangles
}

proc to_microns {values} {
    upvar dbu dbu
    return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

set lef_file $views_dir/lakebed_det.lef
set lef_in [open $lef_file]
set lef_text [read $lef_in]
close $lef_in
set die_rect "RECT  0 0 [format %g [expr {double($die_width) / $dbu}]] [format %g [expr {double($die_height) / $dbu}]] ;"
dict for {layer holes} $cutouts {
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set holes [lmap hole $holes {
        lassign $hole x1 y1 x2 y2
        expr {$vertical ? [list $y1 $x1 $y2 $x2] : [list $x1 $y1 $x2 $y2]}
    }]
    if {$vertical} {
        set rectangles [open_rectangles $die_height $die_width $holes]
    } else {
        set rectangles [open_rectangles $die_width $die_height $holes]
    }
    set lines {}
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        if {$vertical} {
            set rectangle [list $y1 $x1 $y2 $x2]
        }
        lappend lines "     RECT  [join [to_microns $rectangle]] ;"
    }
    set pattern "    LAYER $layer ;\n     $die_rect\n"
    set start [string first $pattern $lef_text [string first "\n  OBS\n" $lef_text]]
    if {$start < 0} {
        utl::error FLW 102 "no die-sized $layer obstruction in $lef_file"
    }
    set replacement "    LAYER $layer ;\n[join $lines \n]\n"
    set lef_text [string replace $lef_text $start [expr {$start + [string length $pattern] - 1}] $replacement]
    puts "views: $layer obstructed by [llength $rectangles] rectangles around [llength $holes] cut-outs"
}
set lef_out [open $lef_file w]
puts -nonewline $lef_out $lef_text
close $lef_out
