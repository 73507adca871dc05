#!/bin/bash
# Clock figures at every corner

run_dir=${CLOCK_FIGURES_DIR:-build/scripts/clock_figures}
odb=${SCRIPTS_ODB:-build/flow/7_eco.odb}
mkdir -p $run_dir
read -r -a corners <<< "${CLOCK_FIGURES_CORNERS:-SS TT FF}"
clocks="clk reg_clk"

# Measure each corner in a session of its own
# A corner counts only when its log holds a line for every clock, and the
# TT log a power line, so a crash that still exits 0 is a failure.
failed=0
for corner in "${corners[@]}"; do
    log=$run_dir/$corner.log
    echo "clock_figures: measuring $corner on $odb"
    SCRIPTS_ODB=$odb CORNER=$corner RUN_DIR=$run_dir \
        openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/clock_figures.tcl > $log 2>&1
    status=$?
    grep -E "^clock_figures: (FAIL|note)" $log
    missing=""
    for clock in $clocks; do
        grep -q "^clock_figures: corner=$corner clock=$clock mean_ps=" $log || missing="$missing $clock"
    done
    if [ $corner = TT ] && ! grep -q "^clock_figures: power corner=TT " $log; then
        missing="$missing power"
    fi
    if [ $status -ne 0 ] || [ -n "$missing" ] || ! grep -q "^clock_figures: $corner measured" $log; then
        if ! grep -q "^clock_figures: FAIL" $log; then
            tail -1 $log
            echo "clock_figures: FAIL, $corner ended with status $status${missing:+, no line for$missing}, see $log"
        fi
        failed=$((failed + 1))
    fi
done
if [ ${#corners[@]} -eq 0 ] || [ $failed -ne 0 ]; then
    echo "clock_figures: FAIL, $failed of ${#corners[@]} corners not measured on $odb"
    exit 1
fi

# Print the lines and tables
grep -h "^clock_figures: \(corner\|sram\|power\)" $(for corner in "${corners[@]}"; do echo $run_dir/$corner.log; done) \
    > $run_dir/clock_figures.txt
cat $run_dir/clock_figures.txt
echo
echo "Register clock arrival, func mode (ps), and clock-tree cells (count, um2)"
awk '$2 ~ /^corner=/ {
    for (i = 2; i <= NF; i++) { split($i, pair, "="); value[pair[1]] = pair[2] }
    if (!header++) {
        printf "%-6s %-8s %7s %9s %7s %6s %12s %9s %7s %8s %9s %8s %5s %7s\n", "corner", "clock", "mean", "earliest", \
            "latest", "skew", "port spread", "registers", "buffers", "area", "inverters", "area", "gates", "area"
    }
    printf "%-6s %-8s %7.1f %9.1f %7.1f %6.1f %12.1f %9d %7d %8.2f %9d %8.2f %5d %7.2f\n", value["corner"], value["clock"], \
        value["mean_ps"], value["earliest_ps"], value["latest_ps"], value["skew_ps"], value["port_spread_ps"], \
        value["registers"], value["buffers"], value["buffer_area_um2"], value["inverters"], value["inverter_area_um2"], \
        value["gates"], value["gate_area_um2"]
}' $run_dir/clock_figures.txt
echo
echo "SRAM clock pins against the mean register arrival (ps, estimates on the typical-only fakeram views)"
awk '$2 == "sram" {
    for (i = 3; i <= NF; i++) { split($i, pair, "="); value[pair[1]] = pair[2] }
    if (!header++) {
        printf "%-6s %-8s %-32s %8s %7s\n", "corner", "clock", "pin", "arrival", "offset"
    }
    printf "%-6s %-8s %-32s %8.1f %7s\n", value["corner"], value["clock"], value["pin"], value["arrival_ps"], value["offset_ps"]
}' $run_dir/clock_figures.txt
if grep -q "^clock_figures: power " $run_dir/clock_figures.txt; then
    echo
    echo "Power at TT (mW, OpenSTA default activity)"
    awk '$2 == "power" {
        for (i = 3; i <= NF; i++) { split($i, pair, "="); value[pair[1]] = pair[2] }
        printf "  Clock group %.3f (clk tree %.3f, reg_clk tree %.3f, of which clock gates %.3f), total %.3f\n", \
            value["clock_group_mw"], value["clk_tree_mw"], value["reg_clk_tree_mw"], value["gates_mw"], value["total_mw"]
    }' $run_dir/clock_figures.txt
    echo "  The Clock group holds the tree buffers, inverters (the unloaded ones included) and clock gates, with the"
    echo "  switching power of the nets they drive, register and SRAM clock pins included. The registers' own clock"
    echo "  power counts under Sequential, the SRAMs' under Macro, and the net from each clock port to its first cells"
    echo "  in no group. Below each gate OpenSTA derives the clock activity from the gate's enable, which here follows"
    echo "  its default input activity, so gated subtrees count at part of the clock rate."
fi
echo
echo "clock_figures: measured ${clocks// / and } at ${corners[*]} on $odb"
