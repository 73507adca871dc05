#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import pathlib
import re
import sys

VTS = ["R", "L", "SL"]
COMBINATIONAL = ["AO", "INVBUF", "OA", "SIMPLE"]

# The kit's flops are UDP tables, which Verilator can't read, so scan flops
# get an edge model with a nonblocking update, as in the kit's own dff.v.
SCAN_FLOP = """module SDFH{drive}_ASAP7_75t_{vt} (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
"""

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
parser.add_argument("--gate", required=True, help="the clock-gate model of tb/models")
parser.add_argument("--out", required=True)
args = parser.parse_args()
kit = pathlib.Path(args.kit)


def modules(text):
    return re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)


def retarget(text, vt):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)


# Collect the RVT combinational and physical cells
rvt = []
for group in COMBINATIONAL:
    files = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if len(files) != 1:
        sys.exit(f"cell_models: FAIL, expected one {group} RVT model in {kit}, found {len(files)}")
    rvt += modules(files[0].read_text())
rvt += modules((kit / "empty.v").read_text())

# Rename the clock-gate model for every drive
gate_text = pathlib.Path(args.gate).read_text()
gate_module = modules(gate_text)[0]
gate_name = re.search(r"module\s+(\w+)", gate_module).group(1)
sequential = kit.glob("asap7sc7p5t_SEQ_RVT_TT_*.v")
gate_names = sorted(set(re.findall(r"^module\s+(ICG\w+_ASAP7_75t_R)", next(sequential).read_text(), re.M)))

# Write every Vt
out = [f"// ASAP7 cells for simulation, from {kit}\n"]
for vt in VTS:
    out += [retarget(module, vt) for module in rvt]
    out += [SCAN_FLOP.format(drive=drive, vt=vt) for drive in ("x1", "x2", "x3", "x4")]
    for name in gate_names:
        name = retarget(name, vt)
        if name != gate_name:
            out.append(gate_module.replace(gate_name, name, 1))
pathlib.Path(args.out).write_text("\n".join(out) + "\n")
print(f"cell_models: wrote {args.out}, {len(rvt)} kit cells and {len(gate_names)} clock gates for each of {', '.join(VTS)}")
