# Weakened leaf clock buffer

read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]

# Pick the leaf clock buffer with the most register clock pins
set buffer {}
set most 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > $most} {
        set buffer [$driver getInst]
        set most $registers
    }
}
if {$buffer eq ""} {
    puts "clock_slew-weak-negative: FAIL, no leaf clock buffer in $::env(SCRIPTS_ODB)"
    exit 1
}
set output [$buffer findITerm Y]
set net [$output getNet]
set fanout [expr {[llength [$net getITerms]] - 1}]
puts "clock_slew-weak-negative: [$buffer getName] ([[$buffer getMaster] getName]) drives [$net getName], fanout $fanout"

# Swap in the hold buffer
set input [$buffer findITerm A]
set old_output_shapes [$output getGeometries]
set old_input_shapes [$input getGeometries]
$buffer swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Join the new pins to the routed wires
# The router's vias sit on the old pins' bars, which the hold buffer's pins
# do not reach, and extraction drops a net whose wire misses one of its pins:
# the output's net loses its driver and the input's net a load. The old bars
# of each pin are drawn again as M1 wire from the new pin's tallest bar.
# The copy is for timing only and is never routed or checked further.
proc join_pin {block iterm old_shapes} {
    set bar {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {$bar eq "" || [$box dy] > [$bar dy]} {
            set bar $box
        }
    }
    set bar_x [expr {([$bar xMin] + [$bar xMax]) / 2}]
    set jumper [odb::dbNet_create $block clock_slew_jumper]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $jumper]
    foreach shape $old_shapes {
        lassign $shape layer box
        set half [expr {[$layer getWidth] / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A shape beside the new bar's span is reached by a vertical step
        # along the bar first. The copy serves timing only, so a jumper that
        # crosses another shape of the cell does not matter there.
        set bar_y [expr {min(max($y, [$bar yMin] + $half), [$bar yMax] - $half)}]
        $encoder newPath $layer ROUTED
        $encoder addPoint $bar_x $bar_y
        if {$bar_y != $y} {
            $encoder addPoint $bar_x $y
        }
        if {[$box dx] > [$box dy]} {
            set far [expr {abs([$box xMin] - $bar_x) > abs([$box xMax] - $bar_x) ? [$box xMin] + $half : [$box xMax] - $half}]
            $encoder addPoint $far $y
        } else {
            $encoder addPoint $x $y
            $encoder newPath $layer ROUTED
            $encoder addPoint $x [expr {[$box yMin] + $half}]
            $encoder addPoint $x [expr {[$box yMax] - $half}]
        }
    }
    $encoder end
    [[$iterm getNet] getWire] append [$jumper getWire]
    odb::dbNet_destroy $jumper
}
join_pin $block $output $old_output_shapes
join_pin $block $input $old_input_shapes

# Write the copy and the net to look for
write_db $::env(WEAK_ODB)
set out [open $::env(WEAK_NET) w]
puts $out "[$net getName] $fanout"
close $out
