#!/usr/bin/env python3
# Flat drop of the beam copies through both grids

import argparse
import csv
import re
import sys
from pathlib import Path

from crossing_drops import CROSSING_HEADER, EDGE, NODE, OUTLINE_HEADER, SolveError, read_raw, read_rows, solve

NETS = ("VDD", "VSS")
LIMIT_MV = 24.0
LOAD_HEADER = ["item", "name", "watts"]
# A macro's supply pin may end in "!"
SINK = re.compile(r"^\* Sink for (.+)/(\S+)$")
ELEMENT = re.compile(r"^([RIV])\S*\s+(\S+)\s+(\S+)\s+(?:R=|DC\s+)(\S+)\s*$")
# The beam's sinks and the chip's removed sinks must carry the same current. The router writes
# each sink to four digits, so the sums are compared to 1e-4.
CURRENT_TOLERANCE = 1e-4
# a beam node joins the chip's strap only where the strap runs at exactly its x
STRAP = "TopMetal1"


def say(text):
    print(f"flat_drops: {text}", flush=True)


def read_elements(deck):
    """Resistors, sinks by instance and sources of a deck written by the router."""
    if not deck.is_file():
        raise SolveError(f"no file {deck}")
    resistors, sinks, sources = [], [], []
    sink = None
    with deck.open() as stream:
        for number, line in enumerate(stream, start=1):
            match = SINK.match(line.strip())
            if match:
                sink = match.group(1)
                continue
            if line[:1] in ("R", "I", "V"):
                element = ELEMENT.match(line.strip())
                if not element:
                    raise SolveError(f"{deck}:{number}: cannot read '{line.strip()}'")
                kind, first, second, value = element.groups()
                if kind == "R":
                    resistors.append((first, second, float(value)))
                elif kind == "I":
                    if sink is None:
                        raise SolveError(f"{deck}:{number}: a sink without its instance")
                    sinks.append((sink, first, second, float(value)))
                else:
                    sources.append((first, second, float(value)))
            sink = None
    if not resistors or not sources:
        raise SolveError(f"{deck} holds no network or no source")
    return resistors, sinks, sources


def place(node):
    match = NODE.match(node.lower())
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3))


def to_chip(orient, left, bottom, width, height):
    """Map a point of the beam into the chip, for the orientations that the beams are placed in."""
    maps = {
        "R0": lambda u, v: (left + u, bottom + v),
        "MY": lambda u, v: (left + width - u, bottom + v),
        "MX": lambda u, v: (left + u, bottom + height - v),
        "R180": lambda u, v: (left + width - u, bottom + height - v),
    }
    if orient not in maps:
        raise SolveError(f"no mapping for a beam placed {orient}")
    return maps[orient]


def join_straps(chip_resistors, joins):
    """Split the chip's strap resistors at each point where a beam node lands. Returns the new
    resistors and the chip node of every point."""
    straps = {}
    for index, (first, second, ohms) in enumerate(chip_resistors):
        one, two = place(first), place(second)
        if one and two and one[0] == two[0] == STRAP.lower() and one[1] == two[1]:
            straps.setdefault(one[1], []).append(index)
    cuts = {}
    node_of = {}
    for x, y in joins:
        found = None
        for index in straps.get(x, []):
            first, second, _ = chip_resistors[index]
            low, high = sorted((place(first)[2], place(second)[2]))
            if low <= y <= high:
                found = index
                break
        if found is None:
            raise SolveError(f"no {STRAP} strap of the chip at ({x / 1000:.3f}, {y / 1000:.3f}) for a beam node")
        first, second, _ = chip_resistors[found]
        if place(first)[2] == y:
            node_of[(x, y)] = first
        elif place(second)[2] == y:
            node_of[(x, y)] = second
        else:
            node_of[(x, y)] = f"Node_{STRAP}_{x}_{y}"
            cuts.setdefault(found, set()).add(y)
    resistors = []
    for index, (first, second, ohms) in enumerate(chip_resistors):
        if index not in cuts:
            resistors.append((first, second, ohms))
            continue
        start, end = place(first)[2], place(second)[2]
        points = sorted(cuts[index], reverse=start > end)
        chain = [first] + [f"Node_{STRAP}_{place(first)[1]}_{y}" for y in points] + [second]
        places = [start] + points + [end]
        for number in range(len(chain) - 1):
            share = abs(places[number + 1] - places[number]) / abs(end - start)
            resistors.append((chain[number], chain[number + 1], ohms * share))
    return resistors, node_of


def keep_connected(resistors, sinks, sources):
    """Drop the islands that no source reaches; an island that draws current is an error."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in resistors:
        parent[root(first)] = root(second)
    fed = {root(node) for node, _, _ in sources}
    kept = [resistor for resistor in resistors if root(resistor[0]) in fed]
    drawing = []
    for sink in sinks:
        node = sink[1] if sink[2] == "0" else sink[2]
        if root(node) in fed:
            drawing.append(sink)
        elif sink[3] > 0:
            raise SolveError(f"the sink of {sink[0]} at {node} has no path to a source")
    return kept, drawing, len(resistors) - len(kept)


def write_deck(path, net, resistors, sinks, sources):
    with path.open("w") as deck:
        deck.write(f"* Netlist for {net}, the beams drawn through their own grids\n\n* Resistive network\n")
        for number, (first, second, ohms) in enumerate(resistors):
            deck.write(f"R{number} {first} {second} R={ohms:.6e}\n")
        deck.write("\n* Sinks\n")
        for number, (name, first, second, amps) in enumerate(sinks):
            deck.write(f"* Sink for {name}\nI{number} {first} {second} DC {amps:.6e}\n")
        deck.write("\n* Sources\n")
        for number, (first, second, volts) in enumerate(sources):
            deck.write(f"V{number} {first} {second} DC {volts:.6f}\n")
        deck.write("\n* Footer\n.OPTION NUMDGT=6\n.OP\n.END\n")


def crossing_drops(voltages, supply, crossings, net, nodes):
    """Worst drop of the given TopMetal1 nodes at each crossing of the net, by crossing."""
    drops = {}
    for row in crossings:
        if row[0] != net:
            continue
        center_x, center_y = float(row[1]) * 1000, float(row[2]) * 1000
        half_x, half_y = float(row[6]) * 500, float(row[7]) * 500
        inside = [abs(supply - voltages[name]) for name, x, y in nodes
                  if abs(x - center_x) <= half_x and abs(y - center_y) <= half_y]
        if not inside:
            near = sorted((abs(y - center_y), abs(supply - voltages[name])) for name, x, y in nodes
                          if abs(x - center_x) <= half_x and abs(y - center_y) <= EDGE)
            inside = [near[0][1]] if near else []
        if not inside:
            raise SolveError(f"no {STRAP} node at the crossing ({row[1]}, {row[2]})")
        drops[(row[3], row[4])] = max(inside) * 1000.0
    return drops


def instance_drops(voltages, supply, sinks, skip=()):
    """Worst drop of each instance's sink nodes, in mV."""
    drops = {}
    for instance, first, second, _ in sinks:
        if instance in skip:
            continue
        node = (first if second == "0" else second).lower()
        if node not in voltages:
            raise SolveError(f"the sink of {instance} at {node} is not in the solution")
        drop = abs(supply - voltages[node]) * 1000.0
        if drop > drops.get(instance, (-1.0, None))[0]:
            drops[instance] = (drop, node)
    return drops


def read_blocks(folder):
    blocks = []
    for row in read_rows(folder / "load.tsv", LOAD_HEADER):
        if row[0] == "block":
            blocks.append(row[1])
    return blocks


def read_hier(path):
    """Totals of each net across both levels in a copy's ir_hier.txt."""
    if not path.is_file():
        raise SolveError(f"no file {path}")
    totals = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(VDD|VSS) total\s+([\d.]+) mV", line)
        if match:
            totals[match.group(1)] = float(match.group(2))
    if sorted(totals) != sorted(NETS):
        raise SolveError(f"{path} gives no total of each net")
    return totals


def read_copy(folder):
    """A copy's crossing solve: its name, placement, outline in DEF units and crossings."""
    chip = folder / "chip"
    outline = read_rows(chip / "outline.tsv", OUTLINE_HEADER)[0]
    box = tuple(round(float(value) * 1000) for value in outline[2:])
    return {"name": outline[0], "orient": outline[1], "box": box, "chip": chip,
            "crossings": read_rows(chip / "crossings.tsv", CROSSING_HEADER), "hier": read_hier(folder / "ir_hier.txt")}


def flat(args, net, copies, blocks):
    """Join every copy's own network to the chip's, solve it, and compare with the even spread."""
    chip_deck = copies[0]["chip"] / f"{net}.sp"
    for copy in copies[1:]:
        if (copy["chip"] / f"{net}.sp").read_bytes() != chip_deck.read_bytes():
            raise SolveError(f"{copy['chip']}/{net}.sp is not the network of {chip_deck}")
    say(f"{net}: reading {chip_deck}")
    chip_resistors, chip_sinks, chip_sources = read_elements(chip_deck)
    supply = chip_sources[0][2]
    names = [copy["name"] for copy in copies]
    sinks = [sink for sink in chip_sinks if sink[0] not in names]

    # hang each copy's network below the chip's TopMetal1 straps over it
    # The beam's straps are the abstract's pin straps, so they are taken from the chip's network.
    joins = set()
    beams = []
    for copy, beam in zip(copies, args.beam):
        beam_deck = beam / f"{net}.sp"
        say(f"{net}: reading {beam_deck}")
        beam_resistors, beam_sinks, beam_sources = read_elements(beam_deck)
        left, bottom, right, top = copy["box"]
        mapping = to_chip(copy["orient"], left, bottom, right - left, top - bottom)

        # take the copy's current out of the chip, where the router spreads it over the pins
        spread_amps = sum(sink[3] for sink in chip_sinks if sink[0] == copy["name"])
        own_amps = sum(sink[3] for sink in beam_sinks)
        say(f"{net}: {copy['name']} draws {spread_amps * 1e3:.4f} mA over its pins in the chip, "
            f"{own_amps * 1e3:.4f} mA at {len(beam_sinks)} cell pins in its own network")
        if not spread_amps or abs(spread_amps - own_amps) > CURRENT_TOLERANCE * own_amps:
            raise SolveError(f"{net}: the chip draws {spread_amps * 1e3:.4f} mA at {copy['name']}, "
                             f"its own network {own_amps * 1e3:.4f} mA")

        rename = {}
        kept = []
        for first, second, ohms in beam_resistors:
            one, two = place(first), place(second)
            if one and two and one[0] == two[0] == STRAP.lower():
                continue
            kept.append((first, second, ohms))
            for node, where in ((first, one), (second, two)):
                if where and where[0] == STRAP.lower():
                    rename[node] = mapping(where[1], where[2])
                    joins.add(rename[node])
        beams.append((copy["name"], rename, kept, beam_sinks, len(beam_sources)))
    resistors, node_of = join_straps(chip_resistors, joins)
    say(f"{net}: {len(joins)} beam {STRAP} nodes joined to the chip's straps, "
        f"{len(resistors) - len(chip_resistors)} strap resistors split")

    for name, rename, kept, beam_sinks, sources in beams:
        def beam_node(node):
            if node == "0":
                return node
            if node in rename:
                return node_of[rename[node]]
            return f"{name}_{node}"

        resistors += [(beam_node(first), beam_node(second), ohms) for first, second, ohms in kept]
        sinks += [(f"{name}/{instance}", beam_node(first), beam_node(second), amps) for instance, first, second, amps in beam_sinks]
        say(f"{net}: {name} joined with {len(kept)} resistors, its {sources} sources left out")
    resistors, sinks, dropped = keep_connected(resistors, sinks, chip_sources)
    deck = args.out / f"{net}.sp"
    write_deck(deck, net, resistors, sinks, chip_sources)
    say(f"{net}: {len(resistors)} resistors, {len(sinks)} sinks and {len(chip_sources)} sources in {deck}, "
        f"{dropped} resistors of islands left out")

    # solve both ways
    say(f"{net}: solving {deck}")
    voltages = solve(deck, args.out, args.simulator)
    spread_raw = copies[0]["chip"] / f"{net}.op.raw"
    say(f"{net}: reading the chip's own solution {spread_raw}")
    spread_voltages = read_raw(spread_raw)

    # top cells
    top_sinks = [sink for sink in chip_sinks if sink[0] not in blocks]
    result = {"top": (max(instance_drops(voltages, supply, top_sinks).items(), key=lambda item: item[1][0]),
                      max(instance_drops(spread_voltages, supply, top_sinks).items(), key=lambda item: item[1][0]))}

    # each copy's crossings, at the chip's own TopMetal1 nodes over it, and its cells
    for copy in copies:
        left, bottom, right, top = copy["box"]
        nodes = set()
        for first, second, _ in chip_resistors:
            for node in (first, second):
                where = place(node)
                if where and where[0] == STRAP.lower() and left - EDGE <= where[1] <= right + EDGE \
                        and bottom - EDGE <= where[2] <= top + EDGE:
                    nodes.add((node.lower(), where[1], where[2]))
        flat_crossings = crossing_drops(voltages, supply, copy["crossings"], net, nodes)
        spread_crossings = crossing_drops(spread_voltages, supply, copy["crossings"], net, nodes)
        gaps = {point: flat_crossings[point] - spread_crossings[point] for point in flat_crossings}
        cells = instance_drops(voltages, supply, [sink for sink in sinks if sink[0].startswith(f"{copy['name']}/")])
        result[copy["name"]] = {
            "flat": max(flat_crossings.items(), key=lambda item: item[1]),
            "spread": max(spread_crossings.items(), key=lambda item: item[1]),
            "gap_low": min(gaps.values()),
            "gap_high": max(gaps.values()),
            "cells": max(cells.items(), key=lambda item: item[1][0]),
        }
    return result


def main():
    parser = argparse.ArgumentParser(description="Solves the chip with the beams' cells drawing their own current through "
                                                 "the beams' grids, and compares it with each beam's current spread over its pins.")
    parser.add_argument("--copy", type=Path, action="append", required=True,
                        help="a copy's folder of make peak-ir-hier, with chip/ and ir_hier.txt; may repeat")
    parser.add_argument("--beam", type=Path, action="append", required=True,
                        help="the beam's solve at the copy's load, with NET.sp; one for each --copy, in the same order")
    parser.add_argument("--simulator", default="ngspice", help="the circuit simulator that solves the network")
    parser.add_argument("--out", type=Path, required=True, help="folder for the joined networks and their solutions")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        if len(args.copy) != len(args.beam):
            raise SolveError(f"{len(args.copy)} copies and {len(args.beam)} beam solves")
        copies = [read_copy(folder) for folder in args.copy]
        blocks = read_blocks(copies[0]["chip"])
        for copy, beam in zip(copies, args.beam):
            say(f"{copy['name']} placed {copy['orient']} at ({copy['box'][0] / 1000}, {copy['box'][1] / 1000}), "
                f"chip {copy['chip']}, beam {beam}")
        for net in NETS:
            result = flat(args, net, copies, blocks)
            (flat_name, (flat_mv, _)), (spread_name, (spread_mv, _)) = result["top"]
            print(f"{net} top cells                 spread {spread_mv:7.3f} mV at {spread_name}, flat {flat_mv:7.3f} mV at {flat_name}")
            for copy in copies:
                figures = result[copy["name"]]
                (spread_at, spread_mv), (flat_at, flat_mv) = figures["spread"], figures["flat"]
                cell, (cell_mv, node) = figures["cells"]
                hier = copy["hier"][net]
                print(f"{net} {copy['name']} worst crossing   spread {spread_mv:7.3f} mV at ({spread_at[0]}, {spread_at[1]}), "
                      f"flat {flat_mv:7.3f} mV at ({flat_at[0]}, {flat_at[1]}) of the beam")
                print(f"{net} {copy['name']} flat less spread {figures['gap_low']:+7.3f} to {figures['gap_high']:+.3f} mV over its crossings")
                print(f"{net} {copy['name']} cells, flat      {cell_mv:7.3f} mV at {cell} ({node}); "
                      f"crossing plus own {hier:.3f} mV, {cell_mv - hier:+.3f} mV to the flat solve")
                if cell_mv > LIMIT_MV:
                    failures.append(f"{net}: the cells of {copy['name']} drop {cell_mv:.3f} mV in the flat solve, above {LIMIT_MV:.1f} mV")
    except SolveError as error:
        print(f"FLAT DROPS FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FLAT DROPS FAIL: {failure}")
    if failures:
        return 1
    print(f"FLAT DROPS PASS: every beam's cells within {LIMIT_MV:.1f} mV at 1.25 x peak, drawn through its own grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
