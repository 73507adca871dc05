# Abstract pins and obstructions

set lef $::env(LEF_FILE)
source flow/settings.tcl
if {![file exists $lef]} {
    puts "lef_check: FAIL, no LEF $lef"
    exit 1
}

# Read the pin tracks that the floorplan makes
set tracks {}
set tracks_in [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_in] "\n"] {
    if {[regexp {^make_tracks (M\d) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} \
            $line -> layer x_offset x_pitch y_offset y_pitch]} {
        dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
    }
}
close $tracks_in

# Sides of the floorplan
# West and east pins lie on the side layer with their centre on a
# horizontal track, north and south pins on the edge layer on a vertical one.
set sides [list \
    west  $pin_layer_side {smp_* clk rst_n scan_en scan_in*} \
    east  $pin_layer_side {dec_* scan_out*} \
    north $pin_layer_edge {rdb_in*} \
    south $pin_layer_edge {rdb_out* reg_*}]

# Read the abstract
set lef_in [open $lef]
set pins {}
set obstructions {}
set section ""
foreach line [split [read $lef_in] "\n"] {
    regexp {^\s*SIZE (\S+) BY (\S+)} $line -> width height
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[regexp {^  PIN (\S+)} $line -> section]} {
        dict set pins $section {use SIGNAL shapes {}}
    } elseif {[regexp {^  OBS} $line]} {
        set section OBS
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {USE (\S+) ;} $line -> use]} {
        dict set pins $section use $use
    } elseif {$section ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
        if {$section eq "OBS"} {
            lappend obstructions $shape
        } else {
            dict with pins $section {
                lappend shapes $shape
            }
        }
    }
}
close $lef_in
if {![info exists width] || [dict size $pins] == 0} {
    puts "lef_check: FAIL, no SIZE or PIN read from $lef"
    exit 1
}
puts "lef_check: $lef holds [dict size $pins] pins on a die of $width x $height um"

proc near {a b} {
    return [expr {abs($a - $b) < 1e-6}]
}

proc on_grid {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Check each signal pin against its side
set errors 0
set placed 0
set edge_x {}
foreach name [dict keys $pins] {
    if {[dict get $pins $name use] ne "SIGNAL"} {
        continue
    }
    set side ""
    foreach {candidate layer patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
                set side_layer $layer
            }
        }
    }
    set shapes [dict get $pins $name shapes]
    if {$side eq "" || [llength $shapes] != 1} {
        puts "lef_check: FAIL, $name has [llength $shapes] shapes and side '$side'"
        incr errors
        continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    lassign [dict get $tracks $side_layer] x_offset x_pitch y_offset y_pitch
    set centre_x [expr {($x1 + $x2) / 2.0}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    switch $side {
        west  {set on_edge [expr {[near $x1 0] && [near [expr {$x2 - $x1}] $pin_length]}]}
        east  {set on_edge [expr {[near $x2 $width] && [near [expr {$x2 - $x1}] $pin_length]}]}
        north {set on_edge [expr {[near $y2 $height] && [near [expr {$y2 - $y1}] $pin_length]}]}
        south {set on_edge [expr {[near $y1 0] && [near [expr {$y2 - $y1}] $pin_length]}]}
    }
    if {$side in {west east}} {
        set on_track [on_grid $centre_y $y_offset $y_pitch]
    } else {
        set on_track [on_grid $centre_x $x_offset $x_pitch]
        dict set edge_x $name $centre_x
    }
    if {$layer ne $side_layer || !$on_edge || !$on_track} {
        puts "lef_check: FAIL, $name ($layer $x1 $y1 $x2 $y2) is not on the $side edge on a $side_layer track"
        incr errors
        continue
    }
    incr placed
}

# Check the bus order and the register port
for {set bit 0} {$bit < 144} {incr bit} {
    set in_x [dict get $edge_x "rdb_in\[$bit\]"]
    if {$in_x != [dict get $edge_x "rdb_out\[$bit\]"] || ($bit > 0 && $in_x <= $previous_x)} {
        puts "lef_check: FAIL, rdb_in\[$bit\] and rdb_out\[$bit\] are not at one x, in order from the west"
        incr errors
    }
    set previous_x $in_x
}
dict for {name x} $edge_x {
    if {[string match reg_* $name] && $x >= [dict get $edge_x "rdb_out\[0\]"]} {
        puts "lef_check: FAIL, $name lies east of the read-data bus"
        incr errors
    }
}

# Keep the supplies on the top supply layer
foreach name [dict keys $pins] {
    if {[dict get $pins $name use] eq "SIGNAL"} {
        continue
    }
    foreach shape [dict get $pins $name shapes] {
        if {[lindex $shape 0] ne $top_supply_layer} {
            puts "lef_check: FAIL, supply pin $name has a shape on [lindex $shape 0]"
            incr errors
        }
    }
}

# Check that nothing lies above the top routing layer
set tech_in [open $tech_lef]
set layer_names [lmap {match name} [regexp -all -inline -line {^LAYER (\S+)\s*$} [read $tech_in]] {set name}]
close $tech_in
set above [lrange $layer_names [expr {[lsearch $layer_names $max_routing_layer] + 1}] end]
if {[llength $above] == 0} {
    puts "lef_check: FAIL, no layers above $max_routing_layer read from $tech_lef"
    exit 1
}
foreach shape [concat $obstructions {*}[lmap info [dict values $pins] {dict get $info shapes}]] {
    if {[lindex $shape 0] in $above} {
        puts "lef_check: FAIL, a shape on [lindex $shape 0], above $max_routing_layer"
        incr errors
    }
}

# Grow each signal pin by the cut-out spacing inside the die
# Coordinates are taken in nanometres from here on, so that the edges of the
# cut-outs and of the obstructions compare exactly.
proc nm {value} {
    return [expr {round($value * 1000)}]
}
set spacing [nm $pin_cutout_spacing]
set die_x [nm $width]
set die_y [nm $height]
set cutouts {}
dict for {name info} $pins {
    if {[dict get $info use] ne "SIGNAL"} {
        continue
    }
    foreach shape [dict get $info shapes] {
        lassign $shape layer x1 y1 x2 y2
        dict lappend cutouts $layer [list $name \
            [expr {max(0, [nm $x1] - $spacing)}] [expr {max(0, [nm $y1] - $spacing)}] \
            [expr {min($die_x, [nm $x2] + $spacing)}] [expr {min($die_y, [nm $y2] + $spacing)}]]
    }
}

# Check the obstructions up to the top routing layer
# A strip between two rectangle edges is covered when the y intervals of the
# obstructions and cut-outs across it join from the bottom to the top of the
# die. No obstruction may then reach into a cut-out, so that the open area
# is exactly the cut-outs.
set top_index [string range $max_routing_layer 1 end]
set open_pins 0
for {set index 1} {$index <= $top_index} {incr index} {
    set layer M$index
    set rectangles {}
    foreach shape $obstructions {
        if {[lindex $shape 0] eq $layer} {
            lappend rectangles [lmap value [lrange $shape 1 end] {nm $value}]
        }
    }
    set layer_cutouts {}
    if {[dict exists $cutouts $layer]} {
        set layer_cutouts [dict get $cutouts $layer]
    }
    set edges [list 0 $die_x]
    foreach rectangle [concat $rectangles [lmap cutout $layer_cutouts {lrange $cutout 1 end}]] {
        lappend edges [lindex $rectangle 0] [lindex $rectangle 2]
    }
    set edges [lsort -integer -unique $edges]
    set sorted [lsort -integer -index 1 [concat $rectangles [lmap cutout $layer_cutouts {lrange $cutout 1 end}]]]
    set covered 1
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$left < 0 || $right > $die_x} {
            continue
        }
        set reach 0
        foreach rectangle $sorted {
            lassign $rectangle x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right && $y1 <= $reach} {
                set reach [expr {max($reach, $y2)}]
            }
        }
        if {$reach < $die_y} {
            set covered 0
        }
    }
    if {!$covered} {
        puts "lef_check: FAIL, the $layer obstructions leave part of the die open beyond the pin cut-outs"
        incr errors
    }
    foreach cutout $layer_cutouts {
        lassign $cutout name cx1 cy1 cx2 cy2
        foreach rectangle $rectangles {
            lassign $rectangle x1 y1 x2 y2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                puts "lef_check: FAIL, $name is buried, the $layer obstruction ([lmap value $rectangle {expr {$value / 1000.0}}]) reaches into its cut-out"
                incr errors
                break
            }
        }
        incr open_pins
    }
}

if {$errors > 0} {
    puts "lef_check: FAIL, $errors faults in $lef"
    exit 1
}
puts "lef_check: PASS, $placed signal pins on their edges, layers and tracks, $open_pins pin cut-outs of $pin_cutout_spacing um, M1 to $max_routing_layer obstructed over the rest of the die, supplies on $top_supply_layer only"
