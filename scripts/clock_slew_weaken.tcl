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
set old_shapes [$output getGeometries]
$buffer swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Join the new output pin to the routed wire
# The router's via sits on the old output bars, which the hold buffer's pin
# does not reach, and extraction drops a net whose wire misses its driver.
# The old bars are drawn again as M1 wire from the new pin's tallest bar.
set bar {}
foreach shape [$output getGeometries] {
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
    if {$y < [$bar yMin] || $y > [$bar yMax]} {
        puts "clock_slew-weak-negative: FAIL, cannot join the old pin shape at $x $y"
        exit 1
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $bar_x $y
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
[$net getWire] append [$jumper getWire]
odb::dbNet_destroy $jumper

# Write the copy and the net to look for
write_db $::env(WEAK_ODB)
set out [open $::env(WEAK_NET) w]
puts $out "[$net getName] $fanout"
close $out
