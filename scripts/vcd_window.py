#!/usr/bin/env python3
"""VCD window cut"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="bench log with the FIGURE window lines")
parser.add_argument("--vcd", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scope", required=True, help="dotted scope whose signals are kept, such as power_bench.bench.dut")
args = parser.parse_args()
keep = args.scope.split(".")

# Read the window from the bench log
figures = dict(re.findall(r"^FIGURE (window_\w+_ns) ([\d.]+)$", open(args.log).read(), re.M))
if "window_start_ns" not in figures or "window_end_ns" not in figures:
    sys.exit(f"vcd_window: FAIL, {args.log} gives no activity window")
start_ns = float(figures["window_start_ns"])
end_ns = float(figures["window_end_ns"])
if end_ns <= start_ns:
    sys.exit(f"vcd_window: FAIL, empty window {start_ns} to {end_ns} ns")

# Keep the declarations of the scope and of the scopes around it
# OpenSTA's read_vcd stops on some of the testbench's own variables, and power needs only the
# design's signals.
header = []
codes = set()
path = []
with open(args.vcd) as vcd:
    for line in vcd:
        fields = line.split()
        if fields[:1] == ["$scope"]:
            path.append(fields[2])
            if path[: len(keep)] == keep[: len(path)]:
                header.append(line)
        elif fields[:1] == ["$upscope"]:
            if path[: len(keep)] == keep[: len(path)]:
                header.append(line)
            path.pop()
        elif fields[:1] == ["$var"]:
            if path[: len(keep)] == keep:
                codes.add(fields[3])
                header.append(line)
        else:
            header.append(line)
        if "$enddefinitions" in line:
            break
    if not codes:
        sys.exit(f"vcd_window: FAIL, {args.vcd} declares no signal in scope {args.scope}")
    text = "".join(header)
    unit = re.search(r"\$timescale\s+1\s*(ps|ns|fs)\s+\$end", text)
    if not unit:
        sys.exit(f"vcd_window: FAIL, {args.vcd} has no timescale of 1 ps, ns or fs")
    scale = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit.group(1)]
    start = round(start_ns * scale)
    end = round(end_ns * scale)

    # Copy the changes inside the window, with time counted from its start
    changes = 0
    first = None
    with open(args.out, "w") as out:
        out.write(text)
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                if time > end:
                    break
                if first is None:
                    first = time
                    if time > start:
                        sys.exit(f"vcd_window: FAIL, the dump starts at {time}, after the window start {start}")
                out.write(f"#{max(time - start, 0)}\n")
            elif line.startswith("$"):
                out.write(line)
            elif line.strip():
                code = line.split()[1] if line[0] in "bBrR" else line[1:].strip()
                if code in codes:
                    changes += 1
                    out.write(line)
        out.write(f"#{end - start}\n")
if first is None:
    sys.exit(f"vcd_window: FAIL, {args.vcd} holds no value changes")
print(f"vcd_window: {args.out}, {end_ns - start_ns:.1f} ns from {start_ns:.1f} ns, {len(codes)} signals of {args.scope}, "
      f"{changes} value lines")
