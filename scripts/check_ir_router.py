#!/usr/bin/env python3
# Chip drop in the router at the sign-off load

import argparse
import hashlib
import json
import sys
from pathlib import Path

from check_ir_split import BLOCK, NETS, POWER_HEADER, SUPPLY, TOP_PCT, CheckError, read_drops, read_load, read_table, short_load
from crossing_drops import NODE, OUTLINE_HEADER, SolveError, check_pins, read_deck, read_rows, solve

# the sign-off report's input names of the files that the solve reads
LAYOUT_INPUT = "dbf_chip/base/6_final.def"
BEAM_LEF_INPUT = "/dbf_beam.lef"
BEAM_REPORT_INPUT = "/signoff/report.json"


def say(text):
    print(f"check_ir_router: {text}", flush=True)


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise CheckError(f"no file {path}")
    try:
        report = json.loads(path.read_text())
        return report["figures"], report["inputs"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no figures or inputs")


def figure(figures, run, name):
    try:
        return float(figures[name])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{run}/report.json gives no figure {name}")


def checksum(path):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_inputs(top, beam, layout, beam_lef):
    """Hold the layout, the abstract and the beam's report to those that the chip's sign-off read."""
    _, inputs = read_report(top)
    for path, ending in ((layout, LAYOUT_INPUT), (beam_lef, BEAM_LEF_INPUT), (beam / "report.json", BEAM_REPORT_INPUT)):
        names = [name for name in inputs if name.endswith(ending)]
        if len(names) != 1:
            raise CheckError(f"{top}/report.json lists {len(names)} inputs ending in {ending}, not one")
        if checksum(path) != inputs[names[0]]:
            raise CheckError(f"{path} is not the {names[0]} that the chip's sign-off read")
        say(f"{path} is the {names[0]} of the chip's sign-off")


def read_blocks(top):
    path = top / "power" / "instances.tsv"
    names = set()
    blocks = []
    for _, row in read_table(path, POWER_HEADER, "\t"):
        name = row[0].replace("\\", "")
        names.add(name)
        if row[1] == BLOCK:
            blocks.append(name)
    if not blocks:
        raise CheckError(f"{path} places no {BLOCK}")
    return names, sorted(blocks)


def write_blocks(args):
    """Write the beam's own power as a summary and the block list for the solve."""
    check_inputs(args.top, args.beam, args.layout, args.beam_lef)
    figures, _ = read_report(args.beam)
    beam_mw = figure(figures, args.beam, "power_mw")
    _, blocks = read_blocks(args.top)
    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "beam_power.tsv"
    summary.write_text(f"figure\tvalue\ntotal_w\t{beam_mw / 1000.0!r}\n")
    (args.out / "blocks.txt").write_text(" ".join(f"{name} {summary}" for name in blocks) + "\n")
    say(f"{len(blocks)} copies of {BLOCK} at {beam_mw:.3f} mW each, from {args.beam}/report.json")
    return []


def check_load(args, blocks):
    """The solve must carry the chip's sign-off power, pads aside, and each beam's whole power."""
    failures = []
    top_figures, _ = read_report(args.top)
    beam_figures, _ = read_report(args.beam)
    beam_w = figure(beam_figures, args.beam, "power_mw") / 1000.0
    core_w = (figure(top_figures, args.top, "power_mw") - figure(top_figures, args.top, "pad_power_mw")) / 1000.0
    total, loaded = read_load(args.solve)
    if sorted(loaded) != blocks:
        raise CheckError(f"{args.solve}/load.tsv loads {', '.join(sorted(loaded)) or 'no block'}, not {', '.join(blocks)}")
    for name in blocks:
        if short_load(loaded[name], beam_w):
            failures.append(f"{name} is loaded with {loaded[name] * 1e3:.3f} mW, short of the beam's {beam_w * 1e3:.3f} mW")
    if short_load(total, core_w):
        failures.append(f"the solve draws {total * 1e3:.3f} mW, short of the sign-off run's {core_w * 1e3:.3f} mW without pads")
    say(f"load {total * 1e3:.3f} mW, sign-off {core_w * 1e3:.3f} mW without pads; "
        f"{', '.join(f'{name} {loaded[name] * 1e3:.3f} mW' for name in blocks)}; beam's own {beam_w * 1e3:.3f} mW")
    return failures


def beam_drops(args, net, outlines):
    """Worst drop of the chip's TopMetal1 over each beam, read from the router's network."""
    deck = args.solve / f"{net}.sp"
    supply, sinks = read_deck(deck)
    say(f"{net}: solving {deck} in the circuit simulator")
    voltages = solve(deck, args.work or args.solve, args.simulator)
    compared, gap = check_pins(args.solve, net, deck, sinks, voltages)
    say(f"{net}: {len(voltages)} nodes, {compared} pins within {gap * 1e6:.1f} uV of the router's voltages")
    worst = {}
    for name, volts in voltages.items():
        match = NODE.match(name)
        if not match or match.group(1) != "topmetal1":
            continue
        x, y = int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0
        for beam, (x_min, y_min, x_max, y_max) in outlines.items():
            if x_min < x < x_max and y_min < y < y_max:
                drop = abs(supply - volts) * 1000.0
                if beam not in worst or drop > worst[beam][0]:
                    worst[beam] = (drop, x, y)
    for beam in outlines:
        if beam not in worst:
            raise CheckError(f"{deck} has no TopMetal1 node over {beam}")
    return worst


def check(args):
    share = TOP_PCT / 100.0 * SUPPLY * 1000.0
    say(f"solve {args.solve}, chip run {args.top}, beam run {args.beam}")
    say(f"the chip's share at the sign-off load: {share:.1f} mV")
    check_inputs(args.top, args.beam, args.layout, args.beam_lef)
    names, blocks = read_blocks(args.top)
    failures = check_load(args, blocks)

    outlines = {}
    for row in read_rows(args.solve / "outline.tsv", OUTLINE_HEADER):
        outlines[row[0]] = tuple(float(value) for value in row[2:])
    if sorted(outlines) != blocks:
        raise CheckError(f"{args.solve}/outline.tsv gives {', '.join(sorted(outlines))}, not {', '.join(blocks)}")

    for net in NETS:
        # top cells from the router's own voltages
        where = {}
        drops = read_drops(args.solve, net, where)
        strangers = sorted(name for name in drops if name not in names)
        if strangers:
            raise CheckError(f"{args.solve}/{net}.voltage.csv has {len(strangers)} instances that the sign-off run "
                             f"did not load, {strangers[0]} first")
        cells = [name for name in drops if name not in blocks]
        if not cells:
            raise CheckError(f"{args.solve}/{net}.voltage.csv has no top cell")
        cell = max(cells, key=drops.get)
        layer, x, y = where[cell]
        top_mv = drops[cell] * 1000.0
        print(f"{net} top cells   {top_mv:7.3f} mV at {cell} ({x:.1f}, {y:.1f}) {layer}")
        if top_mv > share:
            failures.append(f"{net}: the top cells drop {top_mv:.3f} mV, above the chip's {share:.1f} mV")

        # beam pins from the network
        for beam, (drop, x, y) in sorted(beam_drops(args, net, outlines).items()):
            print(f"{net} over {beam}  {drop:7.3f} mV at ({x:.1f}, {y:.1f}) TopMetal1")
            if drop > share:
                failures.append(f"{net}: the TopMetal1 over {beam} drops {drop:.3f} mV, above the chip's {share:.1f} mV")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds the router's drop of the chip at the sign-off load to the chip's share.")
    parser.add_argument("step", choices=("blocks", "check"), help="blocks: write the beam loads for the solve; check: check the solve")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of dbf_chip")
    parser.add_argument("--beam", type=Path, required=True, help="sign-off output folder of dbf_beam")
    parser.add_argument("--layout", type=Path, required=True, help="the chip's final DEF that the solve reads")
    parser.add_argument("--beam-lef", type=Path, required=True, help="the beam's abstract that the solve reads")
    parser.add_argument("--out", type=Path, help="with blocks, the solve's folder")
    parser.add_argument("--solve", type=Path, help="with check, the solve's folder")
    parser.add_argument("--work", type=Path, help="with check, the folder for the solved networks; the solve's folder if not given")
    parser.add_argument("--simulator", default="ngspice", help="the circuit simulator that solves the network")
    args = parser.parse_args()

    try:
        if args.step == "blocks":
            if args.out is None:
                raise CheckError("blocks needs --out")
            failures = write_blocks(args)
        else:
            if args.solve is None:
                raise CheckError("check needs --solve")
            if args.work:
                args.work.mkdir(parents=True, exist_ok=True)
            failures = check(args)
    except (CheckError, SolveError) as error:
        print(f"IR SPLIT ROUTER FAIL: {error}")
        return 1

    for failure in failures:
        print(f"IR SPLIT ROUTER FAIL: {failure}")
    if failures:
        return 1
    if args.step == "check":
        print(f"IR SPLIT ROUTER PASS: the chip drops within its {TOP_PCT}% share at the sign-off load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
