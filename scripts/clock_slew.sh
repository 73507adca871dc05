#!/bin/bash
# Clock-path slew in every mode and corner

run_dir=${CLOCK_SLEW_DIR:-build/scripts/clock_slew}
mkdir -p $run_dir

# Check every mode's SDC for a limit
read -r -a modes <<< "${CLOCK_SLEW_MODES:-func:constraints/func.sdc,constraints/func_case.sdc shift:constraints/shift.sdc}"
limited=0
for entry in "${modes[@]}"; do
    files=${entry#*:}
    for file in ${files//,/ }; do
        if [ ! -f "$file" ]; then
            echo "clock_slew: FAIL, no SDC $file"
            exit 1
        fi
    done
    if grep -qE '^\s*set_max_transition\s.*-clock_path' ${files//,/ }; then
        limited=1
    fi
done
if [ $limited -eq 0 ]; then
    echo "clock_slew: PASS, no mode's SDC limits clock-path slew (set_max_transition -clock_path), so there is nothing to measure"
    exit 0
fi

# Measure each mode at each corner
failed=0
for entry in "${modes[@]}"; do
    files=${entry#*:}
    for corner in SS TT FF; do
        echo "clock_slew: ${entry%%:*} at $corner"
        MODE=${entry%%:*} CORNER=$corner SDC_FILES="${files//,/ }" RUN_DIR=$run_dir \
            openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/clock_slew.tcl \
            > $run_dir/${entry%%:*}.$corner.log 2>&1
        status=$?
        grep "^clock_slew:" $run_dir/${entry%%:*}.$corner.log
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
        fi
    done
done
if [ $failed -ne 0 ]; then
    echo "clock_slew: FAIL, $failed mode and corner runs over the limit or not run"
    exit 1
fi
echo "clock_slew: PASS, every clock-tree pin within the limit in every mode and corner"
