#!/bin/bash
# Clock-path slew in every mode and corner

run_dir=${CLOCK_SLEW_DIR:-build/scripts/clock_slew}
mkdir -p $run_dir

# Find the modes whose SDC limits clock-path slew
# A mode without a limit fails, but its slew is still measured, so that the
# log shows how far the tree is from a limit.
read -r -a modes <<< "${CLOCK_SLEW_MODES:-func:constraints/func.sdc,constraints/func_case.sdc shift:constraints/shift.sdc}"
read -r -a corners <<< "${CLOCK_SLEW_CORNERS:-SS TT FF}"
if [ ${#modes[@]} -eq 0 ] || [ ${#corners[@]} -eq 0 ]; then
    echo "clock_slew: FAIL, no mode or no corner to measure"
    exit 1
fi
unlimited=""
for entry in "${modes[@]}"; do
    mode=${entry%%:*}
    files=${entry#*:}
    for file in ${files//,/ }; do
        if [ ! -r "$file" ]; then
            echo "clock_slew: FAIL, cannot read SDC $file"
            exit 1
        fi
    done
    if ! grep -qE '^\s*set_max_transition\s.*-clock_path' ${files//,/ }; then
        unlimited="$unlimited $mode"
        echo "clock_slew: $mode sets no clock-path slew limit (set_max_transition -clock_path), so it fails"
    fi
done

# Measure each mode at each corner
# A run passes only on status 0 with its summary line and no pin over the
# limit, so a crash that still exits 0 is a failure.
runs=0
failed=0
worst=0
worst_run=""
for entry in "${modes[@]}"; do
    mode=${entry%%:*}
    files=${entry#*:}
    for corner in "${corners[@]}"; do
        runs=$((runs + 1))
        log=$run_dir/$mode.$corner.log
        echo "clock_slew: measuring $mode at $corner"
        MODE=$mode CORNER=$corner SDC_FILES="${files//,/ }" RUN_DIR=$run_dir \
            openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/clock_slew.tcl > $log 2>&1
        status=$?
        grep "^clock_slew:" $log
        summary=$(grep -E "^clock_slew: (FAIL, )?$mode at $corner, [0-9]+ clock-tree pins, worst [0-9.]+ ps at " $log)
        if [ -n "$summary" ]; then
            slew=$(echo "$summary" | sed -E 's/.* clock-tree pins, worst ([0-9.]+) ps at ([^,]+),.*/\1/')
            pin=$(echo "$summary" | sed -E 's/.* clock-tree pins, worst ([0-9.]+) ps at ([^,]+),.*/\2/')
            if awk -v a=$slew -v b=$worst 'BEGIN { exit !(a > b) }'; then
                worst=$slew
                worst_run="$mode at $corner at $pin"
            fi
        fi
        if [ $status -eq 0 ] && echo "$summary" | grep -qE "^clock_slew: $mode at $corner, .*, 0 over the [0-9.]+ ps limit$"; then
            continue
        fi
        failed=$((failed + 1))
        if ! grep -q "^clock_slew: FAIL" $log; then
            tail -1 $log
            echo "clock_slew: FAIL, $mode at $corner ended with status $status and no summary, see $log"
        fi
    done
done

# Give the verdict
worst_text="no slew measured"
if [ -n "$worst_run" ]; then
    worst_text="worst clock-tree slew $worst ps in $worst_run"
fi
if [ $failed -ne 0 ]; then
    echo "clock_slew: FAIL, $failed of $runs mode and corner runs over the limit, without a limit or not measured${unlimited:+, no limit in$unlimited}, $worst_text"
    exit 1
fi
mode_names=$(for entry in "${modes[@]}"; do echo -n "${entry%%:*} "; done)
echo "clock_slew: PASS, every clock-tree pin within the limit in modes ${mode_names% } at corners ${corners[*]}, $worst_text"
