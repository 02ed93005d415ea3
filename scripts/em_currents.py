#!/usr/bin/env python3
# Branch currents of a supply network

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossing_drops import SolveError, read_raw, solve  # noqa: E402

NETS = ("VDD", "VSS")
NODE = re.compile(r"^(Node|ITermNode)_(\w+?)_(-?\d+)_(-?\d+)$", re.IGNORECASE)
SINK = re.compile(r"^\* Sink for (.+)/(\w+)$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The router writes pin voltages to 1 uV, but its own solve can leave a few pins tens of uV
# from the exact solution of its deck. A pin further off than this means another network.
PIN_TOLERANCE = 1e-4
PIN_RESOLUTION = 2e-6

# Kirchhoff's current law must hold at every node to this share of the net's total current
BALANCE_SHARE = 1e-6


def say(text):
    print(f"em_currents: {text}", flush=True)


def read_deck(deck):
    resistors = []
    sinks = []
    sources = []
    pins = {}
    sink = None
    with deck.open() as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            match = SINK.match(line.strip())
            if match:
                sink = match.groups()
                continue
            if not words or words[0].startswith("*") or words[0].startswith("."):
                sink = None
                continue
            kind = words[0][0].upper()
            try:
                if kind == "R":
                    if len(words) != 4 or not words[3].upper().startswith("R="):
                        raise ValueError
                    ohms = float(words[3][2:])
                    if ohms <= 0:
                        raise ValueError
                    resistors.append((words[1], words[2], ohms))
                elif kind == "I":
                    if len(words) != 5 or words[3].upper() != "DC":
                        raise ValueError
                    sinks.append((words[1].lower(), words[2].lower(), float(words[4])))
                    if sink is not None:
                        pins.setdefault(sink[0], []).append(([end for end in words[1:3] if end != "0"][0], sink[1]))
                elif kind == "V":
                    if len(words) != 5 or words[2] != "0" or words[3].upper() != "DC":
                        raise ValueError
                    sources.append((words[1].lower(), float(words[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise SolveError(f"{deck}:{number}: cannot read '{line.strip()}'")
            sink = None
    if not resistors or not sources:
        raise SolveError(f"{deck} holds {len(resistors)} resistors and {len(sources)} sources")
    return resistors, sinks, sources, pins


def place(name):
    match = NODE.match(name)
    if not match:
        raise SolveError(f"node {name} has no layer and place")
    return match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0


def main():
    parser = argparse.ArgumentParser(description="Solves a supply network and writes the current of every branch.")
    parser.add_argument("folder", type=Path, help="the router's solve, with NET.sp and NET.voltage.csv")
    parser.add_argument("--simulator", default="ngspice", help="the circuit simulator that solves the deck")
    parser.add_argument("--out", type=Path, required=True, help="folder for the solved decks and NET.current.csv")
    parser.add_argument("--solution", action="append", default=[],
                        help="NET=RAW: take the node voltages from this raw file in place of a solve")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    given = dict(item.split("=", 1) for item in args.solution)

    try:
        for net in NETS:
            deck = args.folder / f"{net}.sp"
            if not deck.is_file():
                raise SolveError(f"no file {deck}")
            resistors, sinks, sources, pins = read_deck(deck)
            say(f"{net}: {len(resistors)} resistors, {len(sinks)} sinks, {len(sources)} sources in {deck}")

            # solve the deck, or read a given solution
            if net in given:
                voltages = read_raw(Path(given[net]))
                say(f"{net}: voltages of {len(voltages)} nodes from {given[net]}")
            else:
                voltages = solve(deck, args.out, args.simulator)
                say(f"{net}: solved {len(voltages)} nodes")
            voltages["0"] = 0.0

            # compare with the router's own pin voltages
            worst_gap = 0.0
            compared = 0
            apart = 0
            voltage_file = args.folder / f"{net}.voltage.csv"
            if not voltage_file.is_file():
                raise SolveError(f"no file {voltage_file}")
            with voltage_file.open(newline="") as stream:
                rows = csv.reader(stream)
                if next(rows, None) != VOLTAGE_HEADER:
                    raise SolveError(f"{voltage_file}:1: unexpected header")
                for row in rows:
                    nodes = pins.get(row[0])
                    if nodes is None or len(nodes) != 1 or nodes[0][0].lower() not in voltages:
                        continue
                    gap = abs(voltages[nodes[0][0].lower()] - float(row[5]))
                    worst_gap = max(worst_gap, gap)
                    apart += gap > PIN_RESOLUTION
                    compared += 1
            if compared == 0:
                raise SolveError(f"no pin of {voltage_file} is a node of {deck}")
            say(f"{net}: {compared} pins compared with the router's voltages, {apart} more than "
                f"{PIN_RESOLUTION * 1e6:.0f} uV apart, largest difference {worst_gap * 1e6:.2f} uV")
            if worst_gap > PIN_TOLERANCE:
                raise SolveError(f"{net}: a pin differs from the router's voltage by {worst_gap * 1e6:.2f} uV")

            # take each branch's current and each node's balance
            balance = {}
            currents = []
            for first, second, ohms in resistors:
                first, second = first.lower(), second.lower()
                if first not in voltages or second not in voltages:
                    raise SolveError(f"{net}: the solution has no voltage at {first if first not in voltages else second}")
                amperes = (voltages[first] - voltages[second]) / ohms
                currents.append(amperes)
                balance[first] = balance.get(first, 0.0) - amperes
                balance[second] = balance.get(second, 0.0) + amperes
            total = 0.0
            for plus, minus, amperes in sinks:
                balance[plus] = balance.get(plus, 0.0) - amperes
                balance[minus] = balance.get(minus, 0.0) + amperes
                total += abs(amperes)

            # Every node but the sources and ground must balance
            fed = {name for name, _ in sources} | {"0"}
            unbalanced = [(abs(value), name) for name, value in balance.items() if name not in fed]
            worst, where = max(unbalanced) if unbalanced else (0.0, "-")
            supplied = abs(sum(value for name, value in balance.items() if name in fed and name != "0"))
            say(f"{net}: sinks draw {total * 1e3:.4f} mA, sources give {supplied * 1e3:.4f} mA, "
                f"worst node balance {worst * 1e9:.3f} nA at {where}")
            if worst > BALANCE_SHARE * total:
                raise SolveError(f"{net}: {worst * 1e6:.3f} uA do not balance at {where}, more than {BALANCE_SHARE:g} of the net's current")
            if abs(supplied - total) > BALANCE_SHARE * total:
                raise SolveError(f"{net}: sources give {supplied * 1e3:.4f} mA for {total * 1e3:.4f} mA of sinks")

            # Write the grid's branches in the solver's format. A link to an instance pin stands for
            # the metal inside that cell, so those go to a table of their own with the instance.
            out = args.out / f"{net}.current.csv"
            links = args.out / f"{net}.pins.tsv"
            owner = {node.lower(): name for name, nodes in pins.items() for node, _ in nodes}

            # write the pins' voltages of this solution
            with (args.out / f"{net}.voltage.csv").open("w", newline="") as stream:
                writer = csv.writer(stream, lineterminator="\n")
                writer.writerow(VOLTAGE_HEADER)
                for name, nodes in pins.items():
                    for node, terminal in nodes:
                        layer, x, y = place(node)
                        writer.writerow([name, terminal, layer, f"{x:.4f}", f"{y:.4f}", f"{voltages[node.lower()]:.6f}"])
            largest = (0.0, ("-", "-"))
            with out.open("w", newline="") as stream, links.open("w", newline="") as pin_stream:
                writer = csv.writer(stream, lineterminator="\n")
                writer.writerow(CURRENT_HEADER)
                pin_writer = csv.writer(pin_stream, delimiter="\t", lineterminator="\n")
                pin_writer.writerow(["instance", "pin_layer", "pin_x", "pin_y", "grid_layer", "grid_x", "grid_y", "current"])
                for (first, second, _), amperes in zip(resistors, currents):
                    layer0, x0, y0 = place(first)
                    layer1, x1, y1 = place(second)
                    if second.lower().startswith("itermnode_") or first.lower().startswith("itermnode_"):
                        pin, grid = (second, first) if second.lower().startswith("itermnode_") else (first, second)
                        pin_layer, pin_x, pin_y = place(pin)
                        grid_layer, grid_x, grid_y = place(grid)
                        pin_writer.writerow([owner.get(pin.lower(), "-"), pin_layer, f"{pin_x:.4f}", f"{pin_y:.4f}",
                                             grid_layer, f"{grid_x:.4f}", f"{grid_y:.4f}", f"{abs(amperes):.6e}"])
                        continue
                    writer.writerow([layer0, f"{x0:.4f}", f"{y0:.4f}", layer1, f"{x1:.4f}", f"{y1:.4f}", f"{abs(amperes):.6e}"])
                    largest = max(largest, (abs(amperes), (first, second)))
            say(f"{net}: largest grid branch {largest[0] * 1e3:.4f} mA from {largest[1][0]} to {largest[1][1]}; wrote {out}")
            say(f"{net}: links to instance pins in {links}")
    except SolveError as error:
        print(f"EM CURRENTS FAIL: {error}")
        return 1
    print("EM CURRENTS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
