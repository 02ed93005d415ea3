#!/usr/bin/env python3
"""Beam view check: refuse views written from the placed block."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# A routed block's abstract carries the antenna areas of the wires on its pins, and its timing
# views carry the clock tree's insertion delay. The placed block has no wires and an ideal clock,
# so its views have neither.
MIN_TREE_NS = 0.1


def check_lef(path):
    text = path.read_text()
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    if not pins:
        return f"{path}: no PIN found"
    antennas = len(re.findall(r"ANTENNA\w*METALAREA", text))
    if antennas == 0:
        return f"{path}: {len(pins)} pins and no wire antenna area, an abstract of the placed block"
    print(f"views: {path.name}: {len(pins)} pins, {antennas} wire antenna entries")
    return None


def check_lib(path):
    text = path.read_text()
    match = re.search(r"timing_type\s*:\s*min_clock_tree_path\s*;.*?values\(\s*\"([^\"]+)\"", text, re.S)
    if not match:
        return f"{path}: no min_clock_tree_path arc"
    values = [float(value) for value in match.group(1).split(",")]
    if min(values) < MIN_TREE_NS:
        return f"{path}: clock tree insertion {min(values):.3f} ns, a view of the placed block's ideal clock"
    print(f"views: {path.name}: clock tree insertion {min(values):.3f} to {max(values):.3f} ns")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    args = parser.parse_args()

    faults = []
    files = [args.views / "dbf_beam.lef"] + [args.views / f"dbf_beam_{corner}.lib" for corner in CORNERS]
    for path in files:
        if not path.is_file():
            faults.append(f"{path}: missing")
        elif path.suffix == ".lef":
            faults.append(check_lef(path))
        else:
            faults.append(check_lib(path))

    faults = [fault for fault in faults if fault]
    for fault in faults:
        print(f"FAIL views: {fault}")
    if faults:
        sys.exit(1)
    print(f"views: PASS, {args.views} holds the routed beam's views")


if __name__ == "__main__":
    main()
