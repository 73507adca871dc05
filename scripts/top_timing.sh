#!/bin/bash
# Views timed in a top against the flat block

run_dir=${TOP_TIMING_DIR:-build/scripts/top_timing}
views_dir=${VIEWS_DIR:-build/flow/views}
corners=${TOP_TIMING_CORNERS:-ss tt ff}
mkdir -p $run_dir

# Tolerance and pessimism bound
# The models carry the block's derates and are calibrated for the
# specification's driver, so the top may read a check better than the flat
# block only by what that calibration leaves. The resets take none, and
# show the lumped pin load at up to 5.0 ps (SS). Each port is calibrated at
# its own worst path, and the load tables interpolate within 0.5 ps, so the
# tolerance is 6 ps. The top may read worse by about the largest margin that
# the views add (39.6 ps when the bound was set, 41.7 ps with the clock
# pins' slews, late clock-to-output at SS), because each port's margin is
# taken from its worst path and applied to all its arcs, rise and fall alike.
TOP_TIMING_TOLERANCE=${TOP_TIMING_TOLERANCE:-6}
TOP_TIMING_BOUND=${TOP_TIMING_BOUND:-40}

# Time each corner flat, then as views in a top
failed=0
count=0
for corner in $corners; do
    count=$((count + 1))
    model_variable=TOP_TIMING_MODEL_${corner^^}
    model=${!model_variable:-$views_dir/lakebed_det_$corner.lib}
    early_variable=TOP_TIMING_EARLY_MODEL_${corner^^}
    early_model=${!early_variable:-$views_dir/lakebed_det_${corner}_early.lib}
    for side in flat top; do
        echo "top_timing: $side timing at $corner"
        TIMING_SIDE=$side CORNER=$corner RUN_DIR=$run_dir VIEWS_DIR=$views_dir MODEL=$model EARLY_MODEL=$early_model \
            TOLERANCE_PS=$TOP_TIMING_TOLERANCE BOUND_PS=$TOP_TIMING_BOUND \
            SCRIPTS_ODB=$SCRIPTS_ODB SCRIPTS_SPEF=$SCRIPTS_SPEF \
            openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/top_timing.tcl \
            > $run_dir/${side}_$corner.log 2>&1
        status=$?
        grep "^top_timing:" $run_dir/${side}_$corner.log
        if ! grep -q "^top_timing: \(wrote\|$corner within\|FAIL\)" $run_dir/${side}_$corner.log; then
            tail -3 $run_dir/${side}_$corner.log
            echo "top_timing: FAIL, the $side session at $corner stopped before its result"
            status=1
        fi
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
            break
        fi
    done
done
if [ $count -eq 0 ]; then
    echo "top_timing: FAIL, no corner to time"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "top_timing: FAIL, $failed of the $count corners differ from the flat block or did not run"
    exit 1
fi
echo "top_timing: PASS, the models time every group and reset at $corners within $TOP_TIMING_TOLERANCE ps better and $TOP_TIMING_BOUND ps worse than the flat block"
