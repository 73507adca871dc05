#!/usr/bin/env python3
"""GDS digest without dates"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Records that carry a modification and an access date
BGNLIB, BGNSTR, ENDLIB, XY = 0x0102, 0x0502, 0x0400, 0x1003
DATE_BYTES = 24


def digest(path):
    """Return the SHA-256 of every record, with the dates of BGNLIB and BGNSTR zeroed."""
    data = Path(path).read_bytes()
    size = len(data)
    sha = hashlib.sha256()
    position = 0
    records = 0
    dates = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > size:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record in (BGNLIB, BGNSTR):
            if len(body) != DATE_BYTES:
                raise ValueError(f"{path}: date record of {len(body)} bytes at byte {position}")
            body = bytes(DATE_BYTES)
            dates += 1
        sha.update(struct.pack(">HH", length, record))
        sha.update(body)
        records += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if data[position:].strip(b"\0"):
        raise ValueError(f"{path}: data after ENDLIB at byte {position}")
    return sha.hexdigest(), records, dates


def nudge(source, target):
    """Write a copy of a GDS with the first x coordinate moved by one database unit."""
    data = bytearray(Path(source).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if record == XY and length >= 12:
            x = struct.unpack_from(">i", data, position + 4)[0]
            struct.pack_into(">i", data, position + 4, x + 1)
            Path(target).write_bytes(data)
            return
        position += length
    raise ValueError(f"{source}: no XY record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--nudge", metavar="COPY", help="write COPY of the one GDS with one coordinate moved")
    args = parser.parse_args()
    if args.nudge:
        if len(args.gds) != 1:
            parser.error("--nudge takes one GDS")
        nudge(args.gds[0], args.nudge)
        print(f"gds_digest: wrote {args.nudge} with its first x coordinate moved by one unit")
        return 0
    status = 0
    for path in args.gds:
        try:
            value, records, dates = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL, {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, {dates} dates zeroed)")
    return status


if __name__ == "__main__":
    sys.exit(main())
