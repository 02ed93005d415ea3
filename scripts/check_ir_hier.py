#!/usr/bin/env python3
# IR drop of a beam fed at the chip's crossings

import argparse
import math
import re
import sys
from pathlib import Path

from check_ir_split import NETS, SUPPLY, TARGET_MARGIN, TOTAL_PCT, CheckError, read_drops, read_load, read_table, short_load

CROSSING_HEADER = ["net", "chip_x", "chip_y", "beam_x", "beam_y", "cuts", "width", "height"]
DROP_HEADER = ["net", "chip_x", "chip_y", "beam_x", "beam_y", "topmetal1_mv", "topmetal2_mv"]
FED_LINE = re.compile(r"^ir: (\w+) is fed at (\d+) sources of (\S+)$")


def say(text):
    print(f"check_ir_hier: {text}", flush=True)


def read_crossings(folder):
    """Crossings of each net in the beam's coordinates, and the source lines written for them."""
    path = folder / "crossings.tsv"
    crossings = {net: [] for net in NETS}
    for number, row in read_table(path, CROSSING_HEADER, "\t"):
        try:
            point = (float(row[3]), float(row[4]), int(row[5]))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(row)}'")
        if row[0] not in crossings:
            raise CheckError(f"{path}:{number}: unknown net '{row[0]}'")
        crossings[row[0]].append(point)
    for net in NETS:
        sources = folder / f"{net}.vsrc"
        if not sources.is_file():
            raise CheckError(f"no file {sources}")
        lines = [line for line in sources.read_text().splitlines() if line.strip()]
        if not lines:
            raise CheckError(f"{sources} holds no source")
        if len(lines) != len(crossings[net]):
            raise CheckError(f"{sources} holds {len(lines)} sources for {len(crossings[net])} crossings")
        if min(cuts for _, _, cuts in crossings[net]) < 1:
            raise CheckError(f"{path} lists a {net} crossing without cuts")
    return crossings


def read_crossing_drops(folder, net, count):
    """The chip's drop on the beam's side of each crossing, in mV, by the crossing's place in the beam."""
    path = folder / f"{net}.crossings.tsv"
    drops = []
    for number, row in read_table(path, DROP_HEADER, "\t"):
        try:
            drops.append((float(row[5]), float(row[3]), float(row[4])))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(row)}'")
        if row[0] != net:
            raise CheckError(f"{path}:{number}: a crossing of {row[0]}")
    if len(drops) != count:
        raise CheckError(f"{path} gives {len(drops)} drops for {count} crossings")
    return drops


def read_feed(folder):
    """Source count of each net that the beam's solve was fed at, from its log."""
    path = folder / "ir.log"
    if not path.is_file():
        raise CheckError(f"no file {path}")
    feed = {}
    for line in path.read_text(errors="replace").splitlines():
        match = FED_LINE.match(line.strip())
        if match:
            feed[match.group(1)] = int(match.group(2))
    return feed


def main():
    parser = argparse.ArgumentParser(description="Adds the chip's drop at a beam's supply crossings to the beam's own drop when fed only there.")
    parser.add_argument("--chip", type=Path, required=True,
                        help="the chip's solve at 1.25 x peak, with crossings.tsv, NET.vsrc and NET.crossings.tsv")
    parser.add_argument("--beam", type=Path, required=True, action="append", help="a solve of the beam fed at NET.vsrc; may repeat")
    parser.add_argument("--instance", default="u_beam0", help="the beam copy whose crossings were taken")
    args = parser.parse_args()

    limit = TOTAL_PCT / 100.0 * SUPPLY * 1000.0
    failures = []
    try:
        say(f"chip {args.chip}, beam {', '.join(map(str, args.beam))}, copy {args.instance}")
        say(f"drops as solved, at {TARGET_MARGIN} x peak; total at most {limit:.1f} mV")
        crossings = read_crossings(args.chip)
        say(", ".join(f"{net} {len(crossings[net])} crossings" for net in NETS))

        # check the beam's load in the chip, and that each beam solve used every crossing
        _, blocks = read_load(args.chip)
        if args.instance not in blocks:
            raise CheckError(f"{args.chip}/load.tsv does not load {args.instance}")
        for folder in args.beam:
            beam_w, _ = read_load(folder)
            if short_load(blocks[args.instance], beam_w):
                failures.append(f"{args.chip} loads {args.instance} with {blocks[args.instance] * 1e3:.3f} mW, "
                                f"short of the beam's {beam_w * 1e3:.3f} mW")
            feed = read_feed(folder)
            for net in NETS:
                if feed.get(net) != len(crossings[net]):
                    raise CheckError(f"{folder}/ir.log: {net} was fed at {feed.get(net, 'no')} sources, not at its {len(crossings[net])} crossings")
            say(f"{folder}: {beam_w * 1e3:.2f} mW, fed at {feed['VDD']} VDD and {feed['VSS']} VSS sources")

        for net in NETS:
            # chip drop at the worst crossing
            drops = read_crossing_drops(args.chip, net, len(crossings[net]))
            at_crossings, worst_x, worst_y = max(drops)

            # worst beam drop over the solves, and the crossing nearest to it
            worst = None
            for folder in args.beam:
                where = {}
                beam = read_drops(folder, net, where)
                name = max(beam, key=beam.get)
                print(f"{net} beam fed at crossings {beam[name] * 1000.0:7.3f} mV at {name} "
                      f"({where[name][1]:.1f}, {where[name][2]:.1f}) {where[name][0]} in {folder}")
                if worst is None or beam[name] > worst[0]:
                    worst = (beam[name], name, where[name])
            own = worst[0] * 1000.0
            _, x, y = worst[2]
            near = min(drops, key=lambda drop: math.hypot(drop[1] - x, drop[2] - y))
            total = at_crossings + own
            print(f"{net} chip at crossings   {at_crossings:7.3f} mV at ({worst_x:.1f}, {worst_y:.1f}) of {args.instance}, "
                  f"least {min(drops)[0]:.3f} mV, in {args.chip}")
            print(f"{net} nearest crossing    {near[0]:7.3f} mV at ({near[1]:.1f}, {near[2]:.1f}), "
                  f"{math.hypot(near[1] - x, near[2] - y):.1f} um from the beam's worst point")
            print(f"{net} total               {total:7.3f} mV = {at_crossings:.3f} + {own:.3f}, limit {limit:.1f} mV")
            if total > limit:
                failures.append(f"{net}: {total:.3f} mV at {TARGET_MARGIN} x peak in {args.instance}, above {limit:.1f} mV")
    except CheckError as error:
        print(f"IR HIER FAIL: {error}")
        return 1

    for failure in failures:
        print(f"IR HIER FAIL: {failure}")
    if failures:
        return 1
    print(f"IR HIER PASS: {args.instance} fed at the chip's crossings within {limit:.1f} mV at {TARGET_MARGIN} x peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
