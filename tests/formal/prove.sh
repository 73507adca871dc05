#!/usr/bin/env bash
# Prove a mutant equivalent to its unit

set -euo pipefail

# Take the mutant's patch, the outcome expected (pass, or fail for a negative run)
# and the environment (real units around the mutated one, or free answers)
patch_file=$1
expect=${2:-pass}
environment=${3:-real}
name=$(basename "$patch_file" .patch)
unit=$(sed -n 's|^--- a/rtl/\(.*\)\.sv$|\1|p' "$patch_file")
root=$(pwd)
work=$root/build/formal/$name
timeout_seconds=${FORMAL_TIMEOUT:-1200}

case $unit in
    det_input) harness=input_proof ;;
    det_traceback) harness=traceback_proof ;;
    *) echo "prove: $name: no harness for $unit"; exit 1 ;;
esac

# Copy the unit and apply the mutant
rm -rf "$work"
mkdir -p "$work/src"
cp rtl/"$unit".sv "$work/src/$unit.sv"
patch -s -o "$work/src/${unit}_mutant.sv" rtl/"$unit".sv "$patch_file"
sed -i "s/^module $unit\b/module ${unit}_mutant/" "$work/src/${unit}_mutant.sv"
if cmp -s "$work/src/$unit.sv" <(sed "s/^module ${unit}_mutant\b/module $unit/" "$work/src/${unit}_mutant.sv"); then
    echo "prove: $name: the patch changes nothing"
    exit 1
fi

# Collect the sources
sources=(tests/formal/det_clock_gate.sv rtl/det_sync.sv rtl/det_sram_256x32.sv rtl/det_sram_256x64.sv
         rtl/det_input.sv rtl/det_acs.sv rtl/det_seed.sv rtl/det_traceback.sv
         tests/formal/fakeram7_256x32.v tests/formal/fakeram_256x64.v
         tests/formal/$harness.sv)
for file in "${sources[@]}"; do
    cp "$file" "$work/src/"
done

# Leave out the units around det_input, and add the harness's lemmas for one mutant
parameters=""
if [ "$environment" = free ]; then
    parameters="-G ENVIRONMENT=0"
fi
if [ -n "${LEMMAS:-}" ]; then
    parameters+=" -G LEMMAS=$LEMMAS"
fi

# Share the bank read data of the two traceback copies, and free the path metrics, which
# reach the traceback only through the best state
share=""
if [ "$unit" = det_traceback ]; then
    share="cutpoint w:u_acs.path_metric"$'\n'
    for bank in 0 1 2 3; do
        share+="connect -set u_mutant.u_bank$bank.read_data u_original.u_bank$bank.read_data"$'\n'
    done
fi

# Elaborate, then move the gated flops onto clk with enables
(cd "$work/src" && yosys -q -l ../elaborate.log -p "read_slang --top $harness $parameters $(for file in "${sources[@]}"; do printf '%s ' "$(basename "$file")"; done) ${unit}_mutant.sv; hierarchy -top $harness; proc; flatten; memory; write_json ../elaborated.json")
python3 tests/formal/ungate.py "$work/elaborated.json" "$work/ungated.json" clk

cat > "$work/$name.sby" <<SBY
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_json ungated.json
prep -top $harness
${share}setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
ungated.json
SBY

echo "prove: $name: $unit against its mutant, $environment environment, abc pdr, expecting $expect"
status=0
(cd "$work" && timeout "$timeout_seconds" sby -f "$name.sby" > sby.log 2>&1) || status=$?
result=$(grep -o "DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR\|DONE (TIMEOUT" "$work/sby.log" | tail -1 | sed 's/DONE (//' || true)
grep "summary:\|engine_0: Status returned\|DONE (" "$work/sby.log" | sed "s/^/prove: $name: /" || true
if [ $status -eq 124 ]; then
    echo "prove: $name: FAIL, undecided after $timeout_seconds s"
    exit 1
fi
if [ "$expect" = pass ] && [ "$result" = PASS ]; then
    echo "prove: $name: PASS, equivalent at the unit's outputs"
elif [ "$expect" = fail ] && [ "$result" = FAIL ]; then
    echo "prove: $name: PASS, the proof found the counterexample"
else
    echo "prove: $name: FAIL, sby returned ${result:-nothing}, expected $expect"
    exit 1
fi
