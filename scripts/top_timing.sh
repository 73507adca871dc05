#!/bin/bash
# Views timed in a top against the flat block

run_dir=${TOP_TIMING_DIR:-build/scripts/top_timing}
views_dir=${VIEWS_DIR:-build/flow/views}
mkdir -p $run_dir

# Tolerance
# write_timing_model writes nominal arcs, so the top leaves out the 5% early
# and late derates on the clock insertion and on the path between a port and
# its register. The ports are registered, so that path is shorter than the
# largest insertion of the views (436 ps at SS, 247 ps at FF), and the
# derates move a check by less than 10% of it. The model's ideal
# clock slew and its single clock-to-output table per output get no
# allowance of their own, so that a model which counts the clock driver into
# its arcs (about 25 ps) fails at FF.
TOP_TIMING_TOLERANCE_SS=${TOP_TIMING_TOLERANCE_SS:-44}
TOP_TIMING_TOLERANCE_FF=${TOP_TIMING_TOLERANCE_FF:-25}

# Time each corner flat, then as views in a top
failed=0
for corner in ss ff; do
    model_variable=TOP_TIMING_MODEL_${corner^^}
    model=${!model_variable:-$views_dir/lakebed_det_$corner.lib}
    tolerance_variable=TOP_TIMING_TOLERANCE_${corner^^}
    for side in flat top; do
        echo "top_timing: $side timing at $corner"
        TIMING_SIDE=$side CORNER=$corner RUN_DIR=$run_dir VIEWS_DIR=$views_dir MODEL=$model \
            TOLERANCE_PS=${!tolerance_variable} SCRIPTS_ODB=$SCRIPTS_ODB SCRIPTS_SPEF=$SCRIPTS_SPEF \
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
if [ $failed -ne 0 ]; then
    echo "top_timing: FAIL, $failed of the 2 corners differ from the flat block or did not run"
    exit 1
fi
echo "top_timing: PASS, the views time every port group within the tolerance of the flat block at SS and FF"
