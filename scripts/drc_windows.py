#!/usr/bin/env python3
"""DRC windows of sign-off draws"""

import argparse
import json
import re
import struct
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# GDS record types
BOUNDARY, PATH, SREF, AREF, TEXT, BOX = 0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x2D00
UNITS, LAYER, XY, ENDEL, ENDLIB = 0x0305, 0x0D02, 0x1003, 0x1100, 0x0400

# ASAP7 layer map: V1 to V7, and the die area
# V0 is left out because it lies inside the cells, which a window keeps whole
# even where they reach well past its edge.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75}
DIE_LAYER = 235

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


def gds_real(raw):
    sign = -1.0 if raw[0] & 0x80 else 1.0
    mantissa = int.from_bytes(raw[1:8], "big") / 2.0 ** 56
    return sign * mantissa * 16.0 ** ((raw[0] & 0x7F) - 64)


def read_window(path):
    """Return the die box and the box of all vias of one window's GDS, in um."""
    data = Path(path).read_bytes()
    size = len(data)
    position = 0
    um_per_unit = None
    element = None
    layer = None
    die = None
    vias = None
    ended = False
    while position < size:
        if position + 4 > size:
            raise InputError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > size:
            raise InputError(f"{path}: bad record of {length} bytes at byte {position}")
        body = position + 4

        if record == UNITS:
            um_per_unit = gds_real(data[body + 8:body + 16]) * 1e6
        elif record in (SREF, AREF):
            raise InputError(f"{path}: cell reference at byte {position}, a window is expected flat")
        elif record in (BOUNDARY, PATH, BOX, TEXT):
            element = record
            layer = None
        elif record == LAYER:
            layer = struct.unpack_from(">h", data, body)[0]
        elif record == XY and element in (BOUNDARY, PATH, BOX):
            if layer is None:
                raise InputError(f"{path}: shape without a layer at byte {position}")
            points = struct.unpack_from(f">{(length - 4) // 4}i", data, body)
            xs = points[0::2]
            ys = points[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if layer == DIE_LAYER:
                die = box
            elif layer in VIA_LAYERS:
                if vias is None:
                    vias = list(box)
                else:
                    vias = [min(vias[0], box[0]), min(vias[1], box[1]),
                            max(vias[2], box[2]), max(vias[3], box[3])]
        elif record == ENDEL:
            element = None
        elif record == ENDLIB:
            ended = True
            break
        position += length

    if not ended:
        raise InputError(f"{path}: no end of library")
    if um_per_unit is None:
        raise InputError(f"{path}: no units")
    if die is None:
        raise InputError(f"{path}: no die area on layer {DIE_LAYER}")
    if vias is None:
        raise InputError(f"{path}: no via shapes to place the window by")
    return tuple(value * um_per_unit for value in die), tuple(value * um_per_unit for value in vias)


def read_draw(folder):
    """Return the window GDS files, the die's window count and the GDS checksum of one draw."""
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise InputError(f"{folder}: no report.json")
    try:
        report = json.loads(report_path.read_text())
        drc = report["checks"]["drc"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{report_path}: no DRC check in the report ({error})")
    if drc.get("status") != "pass":
        raise InputError(f"{report_path}: the DRC check did not pass ({drc.get('status')})")
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise InputError(f"{report_path}: no note of the windows the deck ran on")
    gds = [digest for name, digest in inputs.items() if name.endswith(".gds")]
    if len(gds) != 1:
        raise InputError(f"{report_path}: no single GDS among the inputs")
    windows = sorted((Path(folder) / "drc").glob("window*.gds"))
    drawn = int(counts[0].group(1))
    if len(windows) != drawn:
        raise InputError(f"{folder}: {len(windows)} window GDS files, the report says {drawn}")
    return windows, int(counts[0].group(2)), gds[0]


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        name = None
        for line in Path(lef_path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{lef_path}: cannot parse: {line.strip()}")
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError(f"no macro size in {' '.join(lef_paths)}")

    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise InputError(f"{def_path}: no UNITS or COMPONENTS")
    scale = int(units.group(1))
    macros = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise InputError(f"{def_path}: macro {words[1]} is not placed")
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        macros.append((words[1], (x, y, x + width, y + height)))
    if not macros:
        raise InputError(f"{def_path}: none of the macros {' '.join(sizes)} is placed")
    return macros


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--columns", type=int, default=19)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--margin", type=float, default=1.0,
                        help="um that a window's vias may reach past its grid cell")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the macro placements")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the macro sizes")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    try:
        # Read the reports of the draws
        draws = []
        for folder in args.folders:
            windows, total, gds = read_draw(folder)
            if total != args.columns * args.rows:
                raise InputError(f"{folder}: the report counts {total} windows, "
                                 f"the grid is {args.columns} x {args.rows}")
            draws.append((folder, windows, gds))
        checksums = {gds for _, _, gds in draws}
        if len(checksums) != 1:
            raise InputError(f"the draws ran on {len(checksums)} different GDS files")

        macros = []
        if args.def_path:
            macros = read_macros(args.def_path, args.lef)

        # Place each window on the grid by its vias
        die = None
        counts = {}
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            for folder, windows, _ in draws:
                cells = set()
                for path, (window_die, vias) in zip(windows, pool.map(read_window, windows)):
                    if die is None:
                        die = window_die
                    elif window_die != die:
                        raise InputError(f"{path}: die {window_die} differs from {die}")
                    width = (die[2] - die[0]) / args.columns
                    height = (die[3] - die[1]) / args.rows
                    column = int(((vias[0] + vias[2]) / 2 - die[0]) // width)
                    row = int(((vias[1] + vias[3]) / 2 - die[1]) // height)
                    cell = (die[0] + column * width, die[1] + row * height,
                            die[0] + (column + 1) * width, die[1] + (row + 1) * height)
                    if (vias[0] < cell[0] - args.margin or vias[2] > cell[2] + args.margin
                            or vias[1] < cell[1] - args.margin or vias[3] > cell[3] + args.margin):
                        raise InputError(f"{path}: vias from ({vias[0]:.3f}, {vias[1]:.3f}) to "
                                         f"({vias[2]:.3f}, {vias[3]:.3f}) do not fit one grid cell")
                    if (column, row) in cells:
                        raise InputError(f"{path}: window ({column}, {row}) drawn twice in one run")
                    cells.add((column, row))
                for cell in cells:
                    counts[cell] = counts.get(cell, 0) + 1
                print(f"drc_windows: {folder}, {len(cells)} windows, {len(counts)} drawn so far",
                      file=sys.stderr)
    except (InputError, OSError) as error:
        sys.exit(f"drc_windows: FAIL, {error}")

    # Print the draw count of each window
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows
    total = args.columns * args.rows
    print(f"Draws of each window, north at the top, '.' never drawn ({len(draws)} draws)")
    print()
    print("      " + "".join(f"{column:3d}" for column in range(args.columns)))
    for row in reversed(range(args.rows)):
        line = "".join(f"{counts.get((column, row), '.'):>3}" for column in range(args.columns))
        print(f"  {row:3d} {line}")
    print()

    # List the windows never drawn, with the SRAM under each
    never = [(column, row) for row in range(args.rows) for column in range(args.columns)
             if (column, row) not in counts]
    print("====== ==== ======== ======== ======== ======== ========================== ======")
    print("Column Row  x0 (um)  y0 (um)  x1 (um)  y1 (um)  SRAM                       Share")
    print("====== ==== ======== ======== ======== ======== ========================== ======")
    over_sram = 0
    for column, row in never:
        box = (die[0] + column * width, die[1] + row * height,
               die[0] + (column + 1) * width, die[1] + (row + 1) * height)
        shares = sorted(((overlap(box, footprint) / (width * height), name)
                         for name, footprint in macros), reverse=True)
        share = sum(value for value, _ in shares)
        name = shares[0][1] if shares and shares[0][0] > 0 else "none"
        if share > 0.5:
            over_sram += 1
        print(f"{column:<6d} {row:<4d} {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f} "
              f"{name:<26} {100 * share:5.0f}%")
    print("====== ==== ======== ======== ======== ======== ========================== ======")
    print()
    summary = (f"drc_windows: {len(draws)} draws, {len(counts)} of {total} windows drawn "
               f"({100 * len(counts) / total:.1f}%), {len(never)} never drawn "
               f"({100 * len(never) / total:.1f}%)")
    if macros:
        summary += f", {over_sram} of them more than half over an SRAM"
    print(summary)


if __name__ == "__main__":
    main()
