#!/usr/bin/env python3
"""Copy a SPEF without the nets whose names begin with a prefix."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--prefix", required=True, help="start of the net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Map the SPEF's name indexes back to net names
    dropped_indexes = set()
    with open(args.spef) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line[1:2].isdigit():
                break
            if in_map:
                fields = line.split()
                if len(fields) == 2:
                    name = fields[1].replace("\\", "")
                    if name.startswith(args.prefix):
                        dropped_indexes.add(fields[0])

    # Copy every section but those of the matching nets
    dropped = 0
    with open(args.spef) as spef, open(args.out, "w") as out:
        skipping = False
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                skipping = fields[1] in dropped_indexes
                dropped += skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without_nets: dropped {dropped} nets beginning with {args.prefix}")
    if dropped == 0:
        print("spef_without_nets: FAIL, no net matched")
        sys.exit(1)


if __name__ == "__main__":
    main()
