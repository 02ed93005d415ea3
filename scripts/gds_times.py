#!/usr/bin/env python3
# GDS time stamps

import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def stamped_headers(data):
    """Offsets of the library and structure headers whose dates are set, and the structure count."""
    position = 0
    stamped = []
    structures = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        kind = record >> 8
        if kind == BGNSTR:
            structures += 1
        if kind in (BGNLIB, BGNSTR) and any(data[position + 4:position + length]):
            stamped.append((position, length))
        position += length
    return stamped, structures


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

failed = 0
for path in arguments.gds:
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    stamped, structures = stamped_headers(data)

    # check only
    if arguments.check:
        if stamped:
            print(f"gds times: FAIL, {path} has dates in {len(stamped)} headers ({structures} structures)", flush=True)
            failed += 1
        else:
            print(f"gds times: {path} has no date ({structures} structures)", flush=True)
        continue

    # Zero the dates in place, so that every other byte stays as the writer left it. KLayout writing
    # the layout again would also do, but it orders the structures differently on every other pass.
    if not stamped:
        print(f"gds times: {path} has no date, left as it is ({structures} structures)", flush=True)
        continue
    for position, length in stamped:
        data[position + 4:position + length] = bytes(length - 4)
    plain = f"{path}.plain"
    with open(plain, "wb") as stream:
        stream.write(data)

    # replace by renaming, so that a reader of the old file keeps its own copy
    os.replace(plain, path)
    print(f"gds times: cleared {len(stamped)} headers of {path} ({structures} structures)", flush=True)

sys.exit(1 if failed else 0)
