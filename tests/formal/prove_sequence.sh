#!/usr/bin/env bash
# Prove an invariant of the channel control

set -euo pipefail

# Take the check (0 for the gap lemmas, or a mutant number), the outcome expected (pass, or
# fail for a negative run) and an optional patch of the RTL that the check must catch.
# JOINT=1 proves the lemmas along with the check instead of assuming them.
check=$1
expect=${2:-pass}
patch_file=${3:-}
name=sequence_$check
parameters="-G CHECK=$check"
if [ "${JOINT:-0}" = 1 ]; then
    name+=_joint
    parameters+=" -G ASSUME_LEMMAS=0"
fi
if [ -n "$patch_file" ]; then
    name+=_$(basename "$patch_file" .patch)
fi
root=$(pwd)
work=$root/build/formal/$name
timeout_seconds=${FORMAL_TIMEOUT:-1200}

# Copy the sources, patched for a negative run
sources=(tests/formal/det_clock_gate.sv rtl/det_sync.sv rtl/det_sram_256x32.sv rtl/det_sram_256x64.sv
         rtl/det_input.sv rtl/det_acs.sv rtl/det_seed.sv rtl/det_traceback.sv
         tests/formal/fakeram7_256x32.v tests/formal/fakeram_256x64.v
         tests/formal/sequence_proof.sv)
rm -rf "$work"
mkdir -p "$work/src"
for file in "${sources[@]}"; do
    cp "$file" "$work/src/"
done
if [ -n "$patch_file" ]; then
    unit=$(sed -n 's|^--- a/rtl/\(.*\)\.sv$|\1|p' "$patch_file")
    patch -s -o "$work/src/$unit.sv" rtl/"$unit".sv "$patch_file"
    if cmp -s "$work/src/$unit.sv" rtl/"$unit".sv; then
        echo "prove: $name: the patch changes nothing"
        exit 1
    fi
fi

# Elaborate, then move the gated flops onto clk with enables
(cd "$work/src" && yosys -q -l ../elaborate.log -p "read_slang --top sequence_proof $parameters $(for file in "${sources[@]}"; do printf '%s ' "$(basename "$file")"; done); hierarchy -top sequence_proof; proc; flatten; memory; write_json ../elaborated.json")
python3 tests/formal/ungate.py "$work/elaborated.json" "$work/ungated.json" clk

cat > "$work/$name.sby" <<SBY
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_json ungated.json
prep -top sequence_proof
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
ungated.json
SBY

echo "prove: $name: channel control, check $check, abc pdr, expecting $expect"
start=$(date +%s)
status=0
(cd "$work" && timeout "$timeout_seconds" sby -f "$name.sby" > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -o "DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR\|DONE (TIMEOUT" "$work/sby.log" | tail -1 | sed 's/DONE (//' || true)
grep "summary:\|engine_0: Status returned\|DONE (" "$work/sby.log" | sed "s/^/prove: $name: /" || true
if [ $status -eq 124 ]; then
    echo "prove: $name: FAIL, undecided after $timeout_seconds s"
    exit 1
fi
if [ "$expect" = pass ] && [ "$result" = PASS ]; then
    echo "prove: $name: PASS, the invariant holds, $seconds s"
elif [ "$expect" = fail ] && [ "$result" = FAIL ]; then
    echo "prove: $name: PASS, the proof found the counterexample, $seconds s"
else
    echo "prove: $name: FAIL, sby returned ${result:-nothing}, expected $expect, $seconds s"
    exit 1
fi
