# SLVT share and utilization

set slvt_limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set slvt_limit_pct $::env(SLVT_LIMIT_PCT)
}

# Read the database
set odb $::env(SCRIPTS_ODB)
if {![file exists $odb]} {
    puts "vt_share: FAIL, no database $odb"
    exit 1
}
puts "vt_share: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Count cells by Vt
# Taps, fillers and decaps are left out of the count, which only raises the share.
set counts [dict create R 0 L 0 SL 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        puts "vt_share: FAIL, [$inst getName] is a $name, which is not an ASAP7 cell"
        exit 1
    }
    dict incr counts $vt
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "vt_share: FAIL, $odb holds no standard cells"
    exit 1
}
dict for {vt count} $counts {
    puts [format "vt_share: %-2s %6d cells (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set dbu [$block getDbUnitsPerMicron]
puts [format "vt_share: core %.1f x %.1f um, utilization %.1f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $utilization_pct]

# Judge the SLVT share
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "SLVT %.1f%% of %d cells (limit %.1f%%), utilization %.1f%%" \
    $slvt_pct $cells $slvt_limit_pct $utilization_pct]
if {$slvt_pct > $slvt_limit_pct} {
    puts "vt_share: FAIL, $summary"
    exit 1
}
puts "vt_share: PASS, $summary"
