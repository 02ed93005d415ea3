#!/usr/bin/env python3
# IR drop split between chip and beam

import argparse
import csv
import json
import sys
from pathlib import Path

SUPPLY = 1.2
WORKLOAD_TO_PEAK = 1.034
TARGET_MARGIN = 1.25
SCALE = TARGET_MARGIN * WORKLOAD_TO_PEAK
TOTAL_PCT = 2.0
TOP_PCT = 0.9
BEAM_PCT = 0.6
NETS = ("VDD", "VSS")
BLOCK = "dbf_beam"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOAD_HEADER = ["item", "name", "watts"]

# The top's run must load its beams with the beam's whole power, or the drop it gives at the
# beam pins leaves some of it out. The abstract's Liberty carries no power, so only the
# configuration's macro power loads them. Loads are compared to a millionth, because the two
# runs add up the same powers in another order.
LOAD_TOLERANCE = 1e-6


class CheckError(Exception):
    pass


def short_load(load, whole):
    return load < whole * (1.0 - LOAD_TOLERANCE)


def say(text):
    print(f"check_ir_split: {text}", flush=True)


def read_table(path, header, delimiter):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter=delimiter)
        if next(reader, None) != header:
            raise CheckError(f"{path}:1: unexpected header")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: cannot read '{delimiter.join(row)}'")
            rows.append((number, row))
    if not rows:
        raise CheckError(f"{path} holds no row")
    return rows


def read_drops(folder, net, where=None):
    """Each instance's worst drop; where, if given, gets each instance's worst place."""
    path = folder / f"{net}.voltage.csv"
    drops = {}
    for number, row in read_table(path, VOLTAGE_HEADER, ","):
        try:
            volts = float(row[5])
            place = (row[2], float(row[3]), float(row[4]))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
        drop = SUPPLY - volts if net == "VDD" else volts
        instance = row[0].replace("\\", "")
        if instance not in drops or drop > drops[instance]:
            drops[instance] = drop
            if where is not None:
                where[instance] = place
    return drops


def read_load(folder):
    """Total watts and each block's watts that a peak analysis was solved for."""
    path = folder / "load.tsv"
    total = None
    blocks = {}
    for number, row in read_table(path, LOAD_HEADER, "\t"):
        try:
            watts = float(row[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(row)}'")
        if row[0] == "total":
            total = watts
        elif row[0] == "block":
            blocks[row[1]] = watts
        else:
            raise CheckError(f"{path}:{number}: unknown item '{row[0]}'")
    if total is None:
        raise CheckError(f"{path} gives no total")
    return total, blocks


def place_text(instance, place):
    layer, x, y = place
    return f"{instance} ({x:.1f}, {y:.1f}) {layer}"


def peak(args):
    """Drops of analyses that were solved at 1.25 x peak already. The first chip analysis gives the
    drop at the beams, and every chip analysis its top cells. The worst of each counts."""
    limit = TOTAL_PCT / 100.0 * SUPPLY * 1000.0
    failures = []
    say(f"chip {', '.join(map(str, args.top + args.top_cells))}, beam {', '.join(map(str, args.beam))}")
    say(f"drops as solved, at {TARGET_MARGIN} x peak; total at most {limit:.1f} mV")

    # check the beam load in the chip's analyses
    beam_w = max(read_load(folder)[0] for folder in args.beam)
    for folder in args.top + args.top_cells:
        _, blocks = read_load(folder)
        if not blocks:
            raise CheckError(f"{folder} loads no {BLOCK}")
        for name, watts in sorted(blocks.items()):
            if short_load(watts, beam_w):
                failures.append(f"{folder} loads {name} with {watts * 1e3:.3f} mW, short of the beam's {beam_w * 1e3:.3f} mW")
        say(f"{folder}: {', '.join(f'{name} {watts * 1e3:.2f} mW' for name, watts in sorted(blocks.items()))}; beam's own {beam_w * 1e3:.2f} mW")
    beams = sorted(read_load(args.top[0])[1])

    for net in NETS:
        # top cells, worst over the chip analyses
        cells = []
        for folder in args.top + args.top_cells:
            where = {}
            drops = read_drops(folder, net, where)
            missing = [name for name in beams if name not in drops]
            if missing:
                raise CheckError(f"{folder}/{net}.voltage.csv has no row for {', '.join(missing)}")
            name = max((name for name in drops if name not in beams), key=drops.get)
            cells.append((drops[name] * 1000.0, name, where[name], folder))
            if folder == args.top[0]:
                at_beam, worst_beam = max((drops[name] * 1000.0, name) for name in beams)
                beam_place = where[worst_beam]
        top_worst = max(cells, key=lambda cell: cell[0])

        # the beam's own worst, over the beam analyses
        own = []
        for folder in args.beam:
            where = {}
            drops = read_drops(folder, net, where)
            name = max(drops, key=drops.get)
            own.append((drops[name] * 1000.0, name, where[name], folder))
        beam_worst = max(own, key=lambda cell: cell[0])

        total = max(top_worst[0], at_beam + beam_worst[0])
        for value, name, place, folder in cells:
            print(f"{net} top cells   {value:7.3f} mV at {place_text(name, place)} in {folder}")
        print(f"{net} at the beam {at_beam:7.3f} mV at {place_text(worst_beam, beam_place)} in {args.top[0]}")
        for value, name, place, folder in own:
            print(f"{net} beam's own  {value:7.3f} mV at {place_text(name, place)} in {folder}")
        print(f"{net} total       {total:7.3f} mV = max({top_worst[0]:.3f}, {at_beam:.3f} + {beam_worst[0]:.3f}), limit {limit:.1f} mV")
        if total > limit:
            failures.append(f"{net}: {total:.3f} mV at {TARGET_MARGIN} x peak, above {limit:.1f} mV")
    return failures


def read_blocks(run):
    path = run / "power" / "instances.tsv"
    return sorted(row[0].replace("\\", "") for _, row in read_table(path, POWER_HEADER, "\t") if row[1] == BLOCK)


def read_figure(run, name):
    path = run / "report.json"
    if not path.is_file():
        raise CheckError(f"no file {path}")
    try:
        return float(json.loads(path.read_text())["figures"][name])
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no figure {name}")


def main():
    parser = argparse.ArgumentParser(description="Adds the chip's drop at each beam to the beam's own and holds both levels to their shares.")
    parser.add_argument("--top", type=Path, required=True, action="append", help="sign-off output folder of dbf_chip")
    parser.add_argument("--beam", type=Path, required=True, action="append", help="sign-off output folder of dbf_beam")
    parser.add_argument("--peak", action="store_true",
                        help="the folders hold analyses at 1.25 x peak (NET.voltage.csv, load.tsv); --top and --beam may repeat")
    parser.add_argument("--top-cells", type=Path, action="append", default=[],
                        help="with --peak, another analysis of dbf_chip of which only the top cells count")
    args = parser.parse_args()

    if args.peak:
        try:
            failures = peak(args)
        except CheckError as error:
            print(f"IR SPLIT FAIL: {error}")
            return 1
        for failure in failures:
            print(f"IR SPLIT FAIL: {failure}")
        if failures:
            return 1
        print(f"IR SPLIT PASS: total within {TOTAL_PCT / 100.0 * SUPPLY * 1000.0:.1f} mV at {TARGET_MARGIN} x peak")
        return 0
    if len(args.top) > 1 or len(args.beam) > 1 or args.top_cells:
        print("IR SPLIT FAIL: only --peak takes more than one folder of a level")
        return 1
    args.top = args.top[0]
    args.beam = args.beam[0]

    limits = {
        "top": TOP_PCT / 100.0 * SUPPLY * 1000.0,
        "beam": BEAM_PCT / 100.0 * SUPPLY * 1000.0,
        "total": TOTAL_PCT / 100.0 * SUPPLY * 1000.0,
    }
    failures = []
    try:
        say(f"top {args.top}, beam {args.beam}")
        say(f"shares at the workload: top {limits['top']:.1f} mV, beam {limits['beam']:.1f} mV; "
            f"total {limits['total']:.1f} mV at {TARGET_MARGIN} x peak (x {SCALE:.4f})")

        # check the beam load in the top's run
        beams = read_blocks(args.top)
        if not beams:
            raise CheckError(f"the top's run places no {BLOCK}")
        beam_mw = read_figure(args.beam, "power_mw")
        load_mw = read_figure(args.top, "macro_power_mw")
        say(f"{BLOCK} draws {beam_mw:.2f} mW in its own run; the top's run loads its {len(beams)} beams with {load_mw:.2f} mW")
        if short_load(load_mw, len(beams) * beam_mw):
            failures.append(f"the top's run loads its beams with {load_mw:.3f} mW, short of {len(beams)} x {beam_mw:.3f} mW")

        # add the drops of both levels
        print(f"{'net':4} {'top worst':>10} {'top at beam':>18} {'beam own':>9} {'total':>8} {'at target':>10}")
        for net in NETS:
            top = read_drops(args.top / "ir", net)
            beam = read_drops(args.beam / "ir", net)
            missing = [name for name in beams if name not in top]
            if missing:
                raise CheckError(f"{args.top}/ir/{net}.voltage.csv has no row for {', '.join(missing)}")
            top_worst = max(top.values()) * 1000.0
            beam_worst = max(beam.values()) * 1000.0
            at_beam, worst_beam = max((top[name] * 1000.0, name) for name in beams)
            total = max(top_worst, at_beam + beam_worst)
            target = total * SCALE
            print(f"{net:4} {top_worst:7.3f} mV {at_beam:7.3f} mV {worst_beam:>7} {beam_worst:6.3f} mV {total:5.2f} mV {target:7.2f} mV")
            if top_worst > limits["top"]:
                failures.append(f"{net}: the top drops {top_worst:.3f} mV, above its {limits['top']:.1f} mV")
            if beam_worst > limits["beam"]:
                failures.append(f"{net}: the beam drops {beam_worst:.3f} mV, above its {limits['beam']:.1f} mV")
            if target > limits["total"]:
                failures.append(f"{net}: {total:.3f} mV at the workload is {target:.2f} mV at {TARGET_MARGIN} x peak, above {limits['total']:.1f} mV")
    except CheckError as error:
        print(f"IR SPLIT FAIL: {error}")
        return 1

    for failure in failures:
        print(f"IR SPLIT FAIL: {failure}")
    if failures:
        return 1
    print(f"IR SPLIT PASS: both levels within their shares, total within {limits['total']:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
