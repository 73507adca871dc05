#!/bin/bash
# Views timed in a top against the flat block

run_dir=${TOP_TIMING_DIR:-build/scripts/top_timing}
views_dir=${VIEWS_DIR:-build/flow/views}
corners=${TOP_TIMING_CORNERS:-ss tt ff}
driver=${TOP_TIMING_DRIVER:-}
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
    rm -f $run_dir/flat_$corner.txt $run_dir/flat_$corner.log $run_dir/top_$corner.log
    for side in flat top; do
        echo "top_timing: $side timing at $corner"
        TIMING_SIDE=$side CORNER=$corner RUN_DIR=$run_dir VIEWS_DIR=$views_dir MODEL=$model EARLY_MODEL=$early_model \
            DRIVER=$driver TOLERANCE_PS=$TOP_TIMING_TOLERANCE BOUND_PS=$TOP_TIMING_BOUND \
            SCRIPTS_ODB=$SCRIPTS_ODB SCRIPTS_SPEF=$SCRIPTS_SPEF \
            openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/top_timing.tcl \
            > $run_dir/${side}_$corner.log 2>&1
        status=$?
        grep "^top_timing:" $run_dir/${side}_$corner.log
        if ! grep -q "^top_timing: \(wrote\|$corner within\|$corner measured\|FAIL\)" $run_dir/${side}_$corner.log; then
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

# Tabulate the differences with another driver
# Every group must appear once at every corner, so a session that stopped
# early or a line that does not parse fails the run.
if [ -n "$driver" ]; then
    table=$run_dir/differences.txt
    expected=""
    for corner in $corners; do
        for group in 'smp_*' rdb_in reg_in 'dec_*' rdb_out reg_out; do
            expected="$expected $corner/setup/$group $corner/hold/$group"
        done
        expected="$expected $corner/setup/rst_n $corner/setup/reg_rst_n"
    done
    logs=""
    for corner in $corners; do
        [ -f $run_dir/top_$corner.log ] && logs="$logs $run_dir/top_$corner.log"
    done
    awk -v expected="$expected" -v corners="$corners" -v driver="$driver" '
        BEGIN {
            count = split(expected, keys, " ")
            for (i = 1; i <= count; i++) {
                wanted[keys[i]] = 1
            }
            number = "^[-+]?[0-9]+\\.[0-9]$"
            errors = 0
        }
        $1 != "top_timing:" || ($3 != "setup" && $3 != "hold") {
            next
        }
        {
            key = $2 "/" $3 "/" $4
            if (NF != 13 || $5 != "top" || $8 != "flat" || $11 != "difference" ||
                    $6 !~ number || $9 !~ number || $12 !~ number) {
                print "top_timing: FAIL, unparsed line in " FILENAME ": " $0 > "/dev/stderr"
                errors++
            } else if (!(key in wanted)) {
                print "top_timing: FAIL, unexpected check " key " in " FILENAME > "/dev/stderr"
                errors++
            } else if (key in top) {
                print "top_timing: FAIL, " key " appears twice" > "/dev/stderr"
                errors++
            } else {
                top[key] = $6
                flat[key] = $9
                difference[key] = $12
            }
        }
        END {
            corner_count = split(corners, corner_list, " ")
            printf "Driver %s, slack in ps, positive differences read better than the flat block\n\n", driver
            printf "%-9s %-5s", "Group", "Check"
            for (c = 1; c <= corner_count; c++) {
                name = toupper(corner_list[c])
                printf " %8s %8s %7s", name " flat", name " top", name " diff"
            }
            printf "\n"
            for (i = 1; i <= count; i++) {
                split(keys[i], parts, "/")
                if (parts[1] != corner_list[1]) {
                    continue
                }
                printf "%-9s %-5s", parts[3], parts[2]
                for (c = 1; c <= corner_count; c++) {
                    key = corner_list[c] "/" parts[2] "/" parts[3]
                    if (key in top) {
                        printf " %8.1f %8.1f %+7.1f", flat[key], top[key], difference[key]
                    } else {
                        printf " %8s %8s %7s", "-", "-", "-"
                    }
                }
                printf "\n"
            }
            for (i = 1; i <= count; i++) {
                if (!(keys[i] in top)) {
                    print "top_timing: FAIL, no reading of " keys[i] > "/dev/stderr"
                    errors++
                }
            }
            exit (errors > 0 ? 1 : 0)
        }' $logs /dev/null > $table
    table_status=$?
    cat $table
fi

if [ $failed -ne 0 ]; then
    echo "top_timing: FAIL, $failed of the $count corners differ from the flat block or did not run"
    exit 1
fi
if [ -n "$driver" ] && [ $table_status -ne 0 ]; then
    echo "top_timing: FAIL, the table in $table misses checks or has unparsed lines"
    exit 1
fi
if [ -n "$driver" ]; then
    echo "top_timing: MEASURED, every group and reset at $corners with $driver on the inputs, table in $table"
    exit 0
fi
echo "top_timing: PASS, the models time every group and reset at $corners within $TOP_TIMING_TOLERANCE ps better and $TOP_TIMING_BOUND ps worse than the flat block"
