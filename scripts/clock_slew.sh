#!/bin/bash
# Clock-path slew in every mode and corner

run_dir=${CLOCK_SLEW_DIR:-build/scripts/clock_slew}
mkdir -p $run_dir

# Find the modes whose SDC limits clock-path slew
read -r -a modes <<< "${CLOCK_SLEW_MODES:-func:constraints/func.sdc,constraints/func_case.sdc shift:constraints/shift.sdc}"
limited=""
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
    if grep -qE '^\s*set_max_transition\s.*-clock_path' ${files//,/ }; then
        limited="$limited $mode"
    else
        unlimited="$unlimited $mode"
        echo "clock_slew: $mode sets no clock-path slew limit (set_max_transition -clock_path), so its slew is measured but not judged"
    fi
done

# Measure each mode at each corner
# A run counts only when its log holds the summary line, so a crash that
# still exits 0 is a failure.
failed=0
worst=0
worst_run=""
for entry in "${modes[@]}"; do
    mode=${entry%%:*}
    files=${entry#*:}
    for corner in SS TT FF; do
        log=$run_dir/$mode.$corner.log
        echo "clock_slew: measuring $mode at $corner"
        MODE=$mode CORNER=$corner SDC_FILES="${files//,/ }" RUN_DIR=$run_dir \
            openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/clock_slew.tcl > $log 2>&1
        status=$?
        grep "^clock_slew:" $log
        summary=$(grep -E "^clock_slew: $mode at $corner, [0-9]+ clock-tree pins, worst [0-9.]+ ps at " $log)
        if [ $status -ne 0 ] || [ -z "$summary" ]; then
            if ! grep -q "^clock_slew: FAIL" $log; then
                tail -1 $log
                echo "clock_slew: FAIL, $mode at $corner ended with status $status and no summary, see $log"
            fi
            failed=$((failed + 1))
            continue
        fi
        slew=$(echo "$summary" | sed -E 's/.* clock-tree pins, worst ([0-9.]+) ps at ([^,]+),.*/\1/')
        pin=$(echo "$summary" | sed -E 's/.* clock-tree pins, worst ([0-9.]+) ps at ([^,]+),.*/\2/')
        if awk -v a=$slew -v b=$worst 'BEGIN { exit !(a > b) }'; then
            worst=$slew
            worst_run="$mode at $corner at $pin"
        fi
    done
done

# Give the verdict
# With no limit in any mode the check is not applicable. It then exits 0, so
# that make signoff goes on, and its last line says NOT APPLICABLE, never PASS.
if [ $failed -ne 0 ]; then
    echo "clock_slew: FAIL, $failed mode and corner runs over the limit or not measured"
    exit 1
fi
if [ -z "$limited" ]; then
    echo "clock_slew: NOT APPLICABLE, no mode's SDC limits clock-path slew, worst clock-tree slew $worst ps in $worst_run"
    exit 0
fi
if [ -n "$unlimited" ]; then
    echo "clock_slew: PASS, every clock-tree pin within the limit in$limited, no limit in$unlimited"
else
    echo "clock_slew: PASS, every clock-tree pin within the limit in every mode and corner"
fi
