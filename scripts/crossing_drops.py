#!/usr/bin/env python3
# Chip drop at each supply crossing over a beam

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
CROSSING_HEADER = ["net", "chip_x", "chip_y", "beam_x", "beam_y", "cuts", "width", "height"]
OUTLINE_HEADER = ["instance", "orient", "x_min", "y_min", "x_max", "y_max"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NODE = re.compile(r"^(?:itermnode|node)_(\w+?)_(\d+)_(\d+)$")
SINK = re.compile(r"^\* Sink for (.+)/(\w+)$")

# The router writes pin voltages to 1 uV, so a deck solved again must match them that closely
PIN_TOLERANCE = 2e-6
# nodes looked at around the beam for its edge vias, in DEF units
EDGE = 20000


class SolveError(Exception):
    pass


def say(text):
    print(f"crossing_drops: {text}", flush=True)


def read_rows(path, header, delimiter="\t"):
    if not path.is_file():
        raise SolveError(f"no file {path}")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter=delimiter))
    if not rows or rows[0] != header:
        raise SolveError(f"{path}:1: unexpected header")
    if len(rows) < 2:
        raise SolveError(f"{path} holds no row")
    return rows[1:]


def read_deck(deck):
    """The deck's supply voltage and the nodes of each instance's sinks, by the instance's name."""
    if not deck.is_file():
        raise SolveError(f"no file {deck}")
    supply = None
    sinks = {}
    sink = None
    with deck.open() as stream:
        for line in stream:
            match = SINK.match(line.strip())
            if match:
                sink = match.group(1)
                continue
            if sink is not None and line.startswith("I"):
                ends = [end for end in line.split()[1:3] if end != "0"]
                sinks.setdefault(sink, []).append(ends[0].lower())
            elif line.startswith("V"):
                supply = float(line.split()[4])
            sink = None
    if supply is None:
        raise SolveError(f"{deck} has no source")
    return supply, sinks


def check_pins(folder, net, deck, sinks, voltages):
    """Hold every pin with a single node to the router's own voltage in NET.voltage.csv."""
    worst_gap = 0.0
    compared = 0
    for row in read_rows(folder / f"{net}.voltage.csv", VOLTAGE_HEADER, ","):
        nodes = sinks.get(row[0])
        if nodes is None or len(nodes) != 1 or nodes[0] not in voltages:
            continue
        worst_gap = max(worst_gap, abs(voltages[nodes[0]] - float(row[5])))
        compared += 1
    if compared == 0:
        raise SolveError(f"no pin of {net}.voltage.csv is a node of {deck}")
    if worst_gap > PIN_TOLERANCE:
        raise SolveError(f"{net}: a pin differs from the router's voltage by {worst_gap * 1e6:.1f} uV")
    return compared, worst_gap


def solve(deck, work, simulator):
    """Solve the deck's operating point and return every node's voltage by its lower-case name."""
    text = deck.read_text()
    footer = text.find("\n.OPTION")
    if footer < 0:
        raise SolveError(f"{deck} has no .OPTION line before its end")
    raw = work / f"{deck.stem}.op.raw"
    run = work / f"{deck.stem}.op.sp"
    run.write_text(text[:footer] + f"\n.control\nset filetype=ascii\nop\nwrite {raw.name}\nquit\n.endc\n.END\n")
    work = work.resolve()
    log = work / f"{deck.stem}.op.log"
    raw.unlink(missing_ok=True)
    with log.open("w") as stream:
        status = subprocess.run([simulator, "-b", run.name], cwd=work, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not raw.is_file():
        raise SolveError(f"the simulator ended with {status} on {run}, see {log}")
    return read_raw(raw)


def read_raw(raw):
    """Every node's voltage in an ASCII raw file of one operating point, by its lower-case name."""
    if not raw.is_file():
        raise SolveError(f"no file {raw}")
    lines = raw.read_text().splitlines()
    try:
        start = lines.index("Variables:")
        values_at = lines.index("Values:")
    except ValueError:
        raise SolveError(f"{raw} is not a raw file of one operating point")
    names = [line.split()[1].lower() for line in lines[start + 1:values_at]]
    values = [float(line.split()[-1]) for line in lines[values_at + 1:] if line.strip()]
    if len(names) != len(values) or not names:
        raise SolveError(f"{raw} holds {len(values)} values for {len(names)} variables")
    voltages = {}
    for name, value in zip(names, values):
        if name.startswith("v(") and name.endswith(")"):
            voltages[name[2:-1]] = value
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Solves the chip's supply network again and reads the drop at each crossing over a beam.")
    parser.add_argument("folder", type=Path, help="the chip's solve, with NET.sp, NET.voltage.csv, crossings.tsv and outline.tsv")
    parser.add_argument("--simulator", default="ngspice", help="the circuit simulator that solves the deck")
    parser.add_argument("--out", type=Path, help="folder for the solved decks and NET.crossings.tsv; the chip's folder if not given")
    args = parser.parse_args()
    out_folder = args.out or args.folder
    out_folder.mkdir(parents=True, exist_ok=True)

    try:
        outline = read_rows(args.folder / "outline.tsv", OUTLINE_HEADER)[0]
        beam = outline[0]
        x_min, y_min, x_max, y_max = (float(value) * 1000 for value in outline[2:])
        crossings = read_rows(args.folder / "crossings.tsv", CROSSING_HEADER)
        for net in NETS:
            deck = args.folder / f"{net}.sp"
            supply, sinks = read_deck(deck)
            say(f"{net}: solving {deck} ({supply} V)")
            voltages = solve(deck, out_folder, args.simulator)
            say(f"{net}: {len(voltages)} nodes")

            # compare with the router's own pin voltages
            compared, worst_gap = check_pins(args.folder, net, deck, sinks, voltages)
            say(f"{net}: {compared} pins compared with the router's voltages, largest difference {worst_gap * 1e6:.1f} uV")

            # drop at every node on the top two layers over the beam
            # A via on the beam's edge has its nodes on the edge, so the crossings also look at
            # the nodes just outside it.
            layers = {}
            edge_layers = {}
            for name, volts in voltages.items():
                match = NODE.match(name)
                if not match or match.group(1) not in ("topmetal1", "topmetal2"):
                    continue
                x, y = int(match.group(2)), int(match.group(3))
                node = (x, y, abs(supply - volts) * 1000.0)
                if x_min < x < x_max and y_min < y < y_max:
                    layers.setdefault(match.group(1), []).append(node)
                if x_min - EDGE <= x <= x_max + EDGE and y_min - EDGE <= y <= y_max + EDGE:
                    edge_layers.setdefault(match.group(1), []).append(node)
            if "topmetal1" not in layers:
                raise SolveError(f"{deck} has no TopMetal1 node over {beam}")
            x, y, drop = max(layers["topmetal1"], key=lambda node: node[2])
            say(f"{net}: {len(layers['topmetal1'])} TopMetal1 nodes over {beam}, worst {drop:.3f} mV at ({x / 1000:.1f}, {y / 1000:.1f})")

            # drop at each crossing, on the beam's side of the via and on the strap above it
            out = out_folder / f"{net}.crossings.tsv"
            with out.open("w", newline="") as stream:
                writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
                writer.writerow(["net", "chip_x", "chip_y", "beam_x", "beam_y", "topmetal1_mv", "topmetal2_mv"])
                count = 0
                off_line = 0
                for row in crossings:
                    if row[0] != net:
                        continue
                    center_x, center_y = float(row[1]) * 1000, float(row[2]) * 1000
                    half_x, half_y = float(row[6]) * 500, float(row[7]) * 500
                    drops = []
                    for layer in ("topmetal1", "topmetal2"):
                        nodes = edge_layers.get(layer, [])
                        inside = [node[2] for node in nodes
                                  if abs(node[0] - center_x) <= half_x and abs(node[1] - center_y) <= half_y]
                        if not inside:
                            # A via on a strap's edge lies off the strap's node line, so take the
                            # nearest node over the via's width.
                            nearest = sorted((abs(node[1] - center_y), node[2]) for node in nodes
                                             if abs(node[0] - center_x) <= half_x and abs(node[1] - center_y) <= EDGE)
                            inside = [nearest[0][1]] if nearest else []
                            off_line += bool(inside)
                        if not inside:
                            raise SolveError(f"{deck} has no {layer} node at the crossing ({row[1]}, {row[2]})")
                        drops.append(max(inside))
                    writer.writerow(row[:5] + [f"{drops[0]:.4f}", f"{drops[1]:.4f}"])
                    count += 1
            if count == 0:
                raise SolveError(f"crossings.tsv lists no {net} crossing")
            say(f"{net}: drops at {count} crossings written to {out}, {off_line} of the layers' nodes taken off the via")
    except SolveError as error:
        print(f"CROSSING DROPS FAIL: {error}")
        return 1
    print("CROSSING DROPS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
