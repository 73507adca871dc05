#!/bin/bash
# Abstract routed in a top

run_dir=${RUN_DIR:-build/scripts/top_route}
lef=${ROUTE_LEF:-build/flow/views/lakebed_det.lef}
mkdir -p $run_dir
rm -f $run_dir/route_drc.rpt $run_dir/lakebed_top.odb

# Place and route the top
echo "top_route: routing a top around $lef"
start=$(date +%s)
ROUTE_LEF=$lef RUN_DIR=$run_dir openroad -no_init -no_splash -exit -threads ${THREADS:-4} \
    scripts/top_route.tcl > $run_dir/openroad.log 2>&1
status=$?
echo "top_route: OpenROAD ended after $(( $(date +%s) - start )) s with status $status"
grep -E "GRT-0014|GRT-0018|DRT-0199|^Total wire length =" $run_dir/openroad.log | uniq

# Report the tool's errors as faults
grep "^\[ERROR" $run_dir/openroad.log | sed 's/^/top_route: FAIL, /'
grep "^top_route:" $run_dir/openroad.log
if [ $status -ne 0 ] || ! grep -q "^top_route: PASS" $run_dir/openroad.log; then
    if ! grep -q "^top_route: FAIL\|^\[ERROR" $run_dir/openroad.log; then
        tail -3 $run_dir/openroad.log
        echo "top_route: FAIL, OpenROAD stopped before its result"
    fi
    exit 1
fi
