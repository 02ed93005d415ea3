#!/usr/bin/env python3
"""Pad and partition pin tables"""

import argparse
import csv
import datetime
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit's supply pads carry all four rings, so the LEF cannot say which one a pad feeds.
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("vdd", "core VDD/VSS"),
    "sg13g2_IOPadVss": ("vss", "core VDD/VSS"),
    "sg13g2_IOPadIOVdd": ("iovdd", "pad IOVDD/IOVSS"),
    "sg13g2_IOPadIOVss": ("iovss", "pad IOVDD/IOVSS"),
}
CORNER_CELLS = {"sg13g2_Corner"}
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
EDGE_ORDER = ["west", "south", "east", "north"]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Orientations map a point about the origin. In R0 the bond side of a pad faces south.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class TableError(Exception):
    pass


def say(message):
    print(f"pin tables: {message}", flush=True)


def micron(value):
    return f"{value:.3f}"


# LEF reading

def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"class": "", "size": None, "pins": {}}
            macros[words[1]] = macro
            name = words[1]
            pin = section = None
        elif macro is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == name and pin is None and section is None:
            macro = None
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": [], "gate": 0.0, "diff": 0.0}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "END" and section == "OBS" and len(words) == 1:
            section = None
        elif pin is not None:
            if keyword == "END" and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                try:
                    pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
                except (ValueError, NameError):
                    raise TableError(f"{path} line {number}: unreadable pin shape")
            elif keyword == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif keyword == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
    if macro is not None:
        raise TableError(f"{path}: macro {name} has no END")
    return macros


# DEF reading

def statements(lines, path):
    """Join the lines of a section into statements, each as a list of words."""
    words = []
    for line in lines:
        if line.startswith("END "):
            if words:
                raise TableError(f"{path}: unfinished statement before '{line.strip()}'")
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("\\"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    raise TableError(f"{path}: a section has no END")


def connections(words):
    """Instance and pin pairs in the words of a net, before its first option."""
    pairs = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return pairs


def read_component(words, scale):
    component = {"cell": words[2], "status": None, "place": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = word
            if words[index + 1:index + 2] == ["("] and words[index + 4:index + 5] == [")"]:
                component["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orient = words[index + 5] if index + 5 < len(words) else None
                component["orient"] = orient if orient in ORIENTS else None
        elif word == "UNPLACED":
            component["status"] = word
    return component


def read_pin(words, scale, path):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"shapes": [], "place": None, "orient": None}
            pin["ports"].append(port)
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            if words[index] == "MASK":
                index += 2
            if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                index += 2
            try:
                numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
            except (ValueError, IndexError):
                raise TableError(f"{path}: pin {words[1]} has an unreadable shape")
            port["shapes"].append((layer, tuple(value / scale for value in numbers)))
            index += 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None, "orient": None}
                pin["ports"].append(port)
            try:
                port["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                port["orient"] = words[index + 5]
            except (ValueError, IndexError):
                raise TableError(f"{path}: pin {words[1]} has an unreadable placement")
        index += 1
    return pin


def read_def(path, wanted_instances=None, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
    """Die, components, pins and the nets on the pins of the wanted instances."""
    design = {"name": None, "scale": None, "die": None, "components": {}, "pins": {}, "nets": {}, "wildcards": {},
              "ports": {}}
    finished = set()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN" and design["name"] is None and len(words) >= 2:
                design["name"] = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) >= 4:
                design["scale"] = float(words[3])
            elif keyword == "DIEAREA":
                if design["scale"] is None or len(words) != 10:
                    raise TableError(f"{path}: unreadable DIEAREA")
                design["die"] = tuple(int(words[index]) / design["scale"] for index in (2, 3, 6, 7))
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                finished.add("DESIGN")
            elif keyword in sections and len(words) >= 2:
                if design["scale"] is None:
                    raise TableError(f"{path}: {keyword} comes before UNITS")
                read_section(keyword, lines, design, path, wanted_instances)
                finished.add(keyword)
    if "DESIGN" not in finished:
        raise TableError(f"{path} ends before END DESIGN")
    for name in ("DESIGN", "UNITS", "DIEAREA"):
        if design[{"DESIGN": "name", "UNITS": "scale", "DIEAREA": "die"}[name]] is None:
            raise TableError(f"{path} has no {name}")
    missing = [name for name in sections if name not in finished]
    if missing:
        raise TableError(f"{path} has no {' or '.join(missing)} section")
    return design


def read_section(keyword, lines, design, path, wanted_instances):
    scale = design["scale"]
    for words in statements(lines, path):
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise TableError(f"{path}: unreadable {keyword} statement '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        if keyword == "COMPONENTS":
            if len(words) < 3:
                raise TableError(f"{path}: component {name} has no cell")
            design["components"][name] = read_component(words, scale)
        elif keyword == "PINS":
            design["pins"][name] = read_pin(words, scale, path)
        else:
            for instance, pin in connections(words):
                instance = instance.replace("\\", "")
                if instance == "*":
                    design["wildcards"][pin] = name
                elif instance == "PIN":
                    design["ports"][name] = pin
                elif wanted_instances is None or instance in wanted_instances:
                    design["nets"][(instance, pin)] = name


def pad_instances(path, macros):
    """Names of the pad-ring and bond-pad instances, read ahead so that only their nets are kept."""
    names = set()
    inside = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and (words[2] in macros or words[2].startswith(PAD_PREFIXES)):
                    names.add(words[1].replace("\\", ""))
    return names


# geometry

def place_rect(rect, size, place, orient):
    """A rectangle of a cell of this size, placed with its lower left corner at place."""
    turn = ORIENTS[orient]
    corners = [turn(*point) for point in ((0, 0), (size[0], size[1]))]
    low = (min(point[0] for point in corners), min(point[1] for point in corners))
    points = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [point[0] - low[0] + place[0] for point in points]
    ys = [point[1] - low[1] + place[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def pin_rect(pin, name, path):
    """The R0 bounding box and layers of a signal pin of the beam DEF."""
    rects = []
    layers = []
    for port in pin["ports"]:
        if port["place"] is None or port["orient"] not in ORIENTS:
            raise TableError(f"{path}: beam pin {name} is not placed")
        turn = ORIENTS[port["orient"]]
        for layer, shape in port["shapes"]:
            points = [turn(shape[0], shape[1]), turn(shape[2], shape[3])]
            xs = [point[0] + port["place"][0] for point in points]
            ys = [point[1] + port["place"][1] for point in points]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
            if layer not in layers:
                layers.append(layer)
    if not rects:
        raise TableError(f"{path}: beam pin {name} has no shape")
    box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    layers.sort(key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER))
    return box, layers, len(rects)


# pad table

def outward_edge(orient):
    dx, dy = ORIENTS[orient](0, -1)
    return {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}[(dx, dy)]


def nearest_side(rect, die):
    distances = {
        "west": rect[0] - die[0],
        "south": rect[1] - die[1],
        "east": die[2] - rect[2],
        "north": die[3] - rect[3],
    }
    return min(distances, key=distances.get), distances


def pad_table(chip, macros, path):
    die = chip["die"]
    pads = []
    corners = []
    bonds = []
    for name, component in sorted(chip["components"].items()):
        cell = component["cell"]
        macro = macros.get(cell)
        if macro is not None and macro["class"] == "COVER":
            bonds.append((name, component, macro))
            continue
        in_ring = (macro is not None and macro["class"].startswith("PAD")) or cell.startswith(PAD_PREFIXES)
        if not in_ring:
            continue
        if macro is None:
            raise TableError(f"{path}: unknown cell {cell} of {name}, not in the pad LEF")
        if macro["class"] == "PAD SPACER" and cell not in CORNER_CELLS:
            continue
        if component["place"] is None or component["orient"] is None:
            raise TableError(f"{path}: pad {name} has no placement or orientation")
        rect = place_rect((0, 0) + macro["size"], macro["size"], component["place"], component["orient"])
        entry = {"instance": name, "cell": cell, "rect": rect, "orient": component["orient"]}
        if cell in CORNER_CELLS:
            side_x = "west" if rect[0] - die[0] < die[2] - rect[2] else "east"
            side_y = "south" if rect[1] - die[1] < die[3] - rect[3] else "north"
            entry.update(edge=f"{side_y}-{side_x} corner", signal="", direction="", domain="all rings", core_net="")
            corners.append(entry)
            continue
        kind = macro["class"].split()[-1]
        edge = outward_edge(component["orient"])
        side, _ = nearest_side(rect, die)
        if side != edge:
            raise TableError(f"{path}: pad {name} faces {edge} but stands on the {side} edge")
        entry["edge"] = edge
        if kind == "POWER":
            if cell not in SUPPLY_PADS:
                raise TableError(f"{path}: unknown supply pad cell {cell} of {name}")
            supply_pin, domain = SUPPLY_PADS[cell]
            net = chip["nets"].get((name, supply_pin)) or chip["wildcards"].get(supply_pin)
            if net is None:
                raise TableError(f"{path}: supply pad {name} has no net on its {supply_pin} pin")
            entry.update(signal=net, direction="supply", domain=domain, core_net=net)
        elif kind in DIRECTIONS:
            core_pins = [pin for pin, data in macro["pins"].items() if data["use"] == "SIGNAL" and pin != "pad"]
            if "pad" not in macro["pins"] or not core_pins:
                raise TableError(f"{path}: unknown pad cell {cell} of {name}, no pad and core-side pins")
            core_nets = []
            for pin in core_pins:
                net = chip["nets"].get((name, pin))
                if net is None:
                    raise TableError(f"{path}: pad {name} has no net on its core-side pin {pin}")
                core_nets.append(net)
            net = chip["nets"].get((name, "pad"))
            if net is None:
                raise TableError(f"{path}: pad {name} has no net on its pad pin")
            port = chip["ports"].get(net)
            if port is None:
                raise TableError(f"{path}: the net {net} on the pad pin of {name} reaches no port of the chip")
            entry.update(signal=port, direction=DIRECTIONS[kind], domain="pad IOVDD/IOVSS",
                         core_net=" ".join(core_nets))
        else:
            raise TableError(f"{path}: unknown pad cell {cell} of {name}, class {macro['class']}")
        pads.append(entry)

    # bond pads against the outer edge of each pad
    bond_rects = []
    for name, component, macro in bonds:
        if component["place"] is None or component["orient"] is None:
            raise TableError(f"{path}: bond pad {name} has no placement or orientation")
        bond_rects.append((name, place_rect((0, 0) + macro["size"], macro["size"], component["place"],
                                            component["orient"])))
    for entry in pads:
        rect = entry["rect"]
        outer = {"west": rect[0], "east": rect[2], "south": rect[1], "north": rect[3]}[entry["edge"]]
        found = []
        for name, bond in bond_rects:
            if entry["edge"] in ("west", "east"):
                touches = abs((bond[2] if entry["edge"] == "west" else bond[0]) - outer) < 0.01
                overlaps = bond[1] < rect[3] and bond[3] > rect[1]
            else:
                touches = abs((bond[3] if entry["edge"] == "south" else bond[1]) - outer) < 0.01
                overlaps = bond[0] < rect[2] and bond[2] > rect[0]
            if touches and overlaps:
                found.append((name, bond))
        if len(found) != 1:
            raise TableError(f"{path}: pad {entry['instance']} has {len(found)} bond pads on its outer edge")
        entry["bond"] = found[0][1]

    for edge in EDGE_ORDER:
        along = 1 if edge in ("west", "east") else 0
        members = sorted((entry for entry in pads if entry["edge"] == edge), key=lambda entry: entry["rect"][along])
        for order, entry in enumerate(members, 1):
            entry["order"] = order
    pads.sort(key=lambda entry: (EDGE_ORDER.index(entry["edge"]), entry["order"]))
    corners.sort(key=lambda entry: entry["edge"])
    for entry in corners:
        entry["order"] = ""
        entry["bond"] = None
    return pads, corners


# partition pin table

def beam_pin_table(chip, beam, abstract, copies, chip_path, beam_path, lef_path):
    master = beam["name"]
    die = beam["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if abstract is not None:
        if abstract["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(abstract["size"], size)):
            raise TableError(f"{lef_path}: the abstract's size {abstract['size']} differs from the die of "
                             f"{beam_path} ({micron(size[0])} x {micron(size[1])})")

    placed = []
    for name, component in sorted(chip["components"].items()):
        if component["cell"] != master:
            continue
        if component["place"] is None or component["orient"] is None:
            raise TableError(f"{chip_path}: beam copy {name} has no placement or orientation")
        placed.append((name, component))
    if len(placed) != copies:
        raise TableError(f"{chip_path}: {len(placed)} copies of {master}, expected {copies}")

    rows = []
    supplies = []
    for name, pin in sorted(beam["pins"].items(), key=lambda item: pin_order(item[0])):
        if pin["direction"] is None:
            raise TableError(f"{beam_path}: pin {name} has no direction")
        box, layers, count = pin_rect(pin, name, beam_path)
        local = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append({"pin": name, "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
                             "use": pin["use"].lower(), "layers": layers, "shapes": count})
            continue
        row = {"pin": name, "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
               "layer": " ".join(layers), "r0": centre(local), "gate": None, "diff": None, "copies": []}
        if abstract is not None:
            lef_pin = abstract["pins"].get(name)
            if lef_pin is None:
                raise TableError(f"{lef_path}: the abstract has no pin {name}")
            if lef_pin["direction"] != pin["direction"]:
                raise TableError(f"{lef_path}: pin {name} is {lef_pin['direction']} in the abstract "
                                 f"but {pin['direction']} in the DEF")
            lef_box = bounding([rect for _, rect in lef_pin["rects"]])
            if lef_box is None or any(abs(a - b) > 0.001 for a, b in zip(lef_box, local)):
                raise TableError(f"{lef_path}: pin {name} lies at {lef_box} in the abstract but at "
                                 f"{tuple(round(value, 3) for value in local)} in the DEF")
            needed = "gate" if pin["direction"] == "INPUT" else "diff"
            if lef_pin[needed] <= 0.0:
                area = "gate" if needed == "gate" else "diffusion"
                raise TableError(f"{lef_path}: the abstract gives no antenna {area} area for pin {name}")
            row["gate"] = lef_pin["gate"]
            row["diff"] = lef_pin["diff"]
        for copy, component in placed:
            landed = place_rect(local, size, component["place"], component["orient"])
            row["copies"].append(centre(landed))
        rows.append(row)
    if not rows:
        raise TableError(f"{beam_path} has no signal pins")
    copies_placed = [(name, component["orient"], component["place"]) for name, component in placed]
    return rows, supplies, copies_placed


def bounding(rects):
    if not rects:
        return None
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def pin_order(name):
    base, _, bit = name.partition("[")
    return (base, int(bit.rstrip("]")) if bit.rstrip("]").isdigit() else -1)


# writers

def provenance(paths):
    dates = []
    for path in paths:
        stamp = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime)
        name = os.path.relpath(os.path.abspath(path), ROOT)
        if name.startswith(".."):
            name = path
        dates.append(f"``{name}`` (written {stamp.day} {stamp:%B %Y, %H:%M})")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
        commit = f"commit ``{commit}``" + (" with local changes" if changed else "")
    except (OSError, subprocess.CalledProcessError):
        commit = "a checkout without git"
    today = datetime.date.today()
    return " and ".join(dates), commit, f"{today.day} {today:%B %Y}"


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(f"   {'* -' if index == 0 else '  -'} {text}")
    return lines


def literal(text):
    return f"``{text}``" if text else ""


def write_pads(pads, corners, csv_path, rst_path, sources):
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "instance", "cell", "orientation", "signal", "direction", "domain",
                         "core_net", "pad_x", "pad_y", "bond_x", "bond_y"])
        for entry in pads + corners:
            pad = centre(entry["rect"])
            bond = centre(entry["bond"]) if entry["bond"] else ("", "")
            writer.writerow([entry["edge"], entry["order"], entry["instance"], entry["cell"],
                             ORIENT_NAMES[entry["orient"]], entry["signal"], entry["direction"], entry["domain"],
                             entry["core_net"], micron(pad[0]), micron(pad[1]),
                             micron(bond[0]) if bond[0] != "" else "", micron(bond[1]) if bond[1] != "" else ""])
    say(f"wrote {csv_path}")
    if rst_path is None:
        return

    files, commit, today = sources
    lines = ["Pad table", "=========", ""]
    lines += wrap(f"This file is generated by ``scripts/pin_tables.py`` from the final DEF {files}, with the "
                  f"kit's pad LEF. It was written by ``make pin-tables`` on {today} at {commit}. Do not edit "
                  f"it. When the layout changes, you run ``make pin-tables`` again, which also writes the "
                  f"table as CSV into ``build/handoff/tables``.")
    lines += [""]
    lines += wrap("Positions are the centres of the pad cell and of its bond pad in um, from the die's lower "
                  "left corner. Pads are counted along each edge from south to north on the west and east "
                  "edges and from west to east on the south and north edges. The signal of an I/O pad is the "
                  "chip port on its pad pin. The net on its core-side pin is in the CSV file.")
    lines += ["", "Summary", "-------", ""]
    summary = []
    for edge in EDGE_ORDER:
        members = [entry for entry in pads if entry["edge"] == edge]
        count = {kind: sum(1 for entry in members if entry["direction"] == kind)
                 for kind in ("input", "output", "inout", "supply")}
        supplies = ", ".join(f"{sum(1 for entry in members if entry['signal'] == net)} {net}"
                             for net in sorted({entry["signal"] for entry in members if entry["direction"] == "supply"}))
        summary.append([edge, len(members), count["input"], count["output"] + count["inout"], supplies or "none"])
    summary.append(["all", len(pads), sum(row[2] for row in summary), sum(row[3] for row in summary),
                    f"{len([entry for entry in pads if entry['direction'] == 'supply'])} supply pads"])
    lines += list_table(["Edge", "Pads", "Inputs", "Outputs", "Supply pads"], summary, [12, 10, 10, 10, 58])
    lines += ["", "Pads", "----", ""]
    rows = []
    for entry in pads:
        pad = centre(entry["rect"])
        bond = centre(entry["bond"])
        rows.append([entry["edge"], entry["order"], literal(entry["instance"]), literal(entry["cell"]),
                     literal(entry["signal"]), entry["direction"], entry["domain"],
                     f"{micron(pad[0])}, {micron(pad[1])}", f"{micron(bond[0])}, {micron(bond[1])}"])
    lines += list_table(["Edge", "Order", "Instance", "Cell", "Signal", "Direction", "Supply domain",
                         "Pad centre (um)", "Bond pad centre (um)"], rows, [7, 5, 16, 16, 12, 7, 13, 12, 12])
    lines += ["", "Corners", "-------", ""]
    rows = [[entry["edge"], literal(entry["instance"]), literal(entry["cell"]), ORIENT_NAMES[entry["orient"]],
             f"{micron(centre(entry['rect'])[0])}, {micron(centre(entry['rect'])[1])}"] for entry in corners]
    lines += list_table(["Corner", "Instance", "Cell", "Orientation", "Centre (um)"], rows, [20, 25, 20, 15, 20])
    Path(rst_path).write_text("\n".join(lines) + "\n")
    say(f"wrote {rst_path}")


def write_beam_pins(rows, supplies, copies, csv_path, rst_path, sources):
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["pin", "direction", "layer", "r0_x", "r0_y", "antenna_gate_um2", "antenna_diff_um2"]
        for name, orient, _ in copies:
            header += [f"{name}_{ORIENT_NAMES[orient]}_x", f"{name}_{ORIENT_NAMES[orient]}_y"]
        writer.writerow(header)
        for row in rows:
            line = [row["pin"], row["direction"], row["layer"], micron(row["r0"][0]), micron(row["r0"][1]),
                    "" if row["gate"] is None else f"{row['gate']:.4f}",
                    "" if row["diff"] is None else f"{row['diff']:.4f}"]
            for point in row["copies"]:
                line += [micron(point[0]), micron(point[1])]
            writer.writerow(line)
    say(f"wrote {csv_path}")
    if rst_path is None:
        return

    files, commit, today = sources
    lines = ["Beam partition pins", "===================", ""]
    lines += wrap(f"This file is generated by ``scripts/pin_tables.py`` from the final DEFs {files}, with the "
                  f"beam's abstract. It was written by ``make pin-tables`` on {today} at {commit}. Do not edit "
                  f"it. When the layout changes, you run ``make pin-tables`` again, which also writes the "
                  f"table as CSV into ``build/handoff/tables``.")
    lines += [""]
    lines += wrap("Each pin is given by the centre of its shape in um. The R0 position is in the beam's own "
                  "coordinates. The position in each copy is in the chip's coordinates, from the copy's "
                  "placement and orientation in the chip's DEF. The antenna areas are those of the abstract, "
                  "the gate area behind an input and the diffusion area of the driver of an output.")
    lines += ["", "Copies", "------", ""]
    lines += list_table(["Instance", "Orientation", "DEF orientation", "Lower left (um)"],
                        [[literal(name), ORIENT_NAMES[orient], orient, f"{micron(place[0])}, {micron(place[1])}"]
                         for name, orient, place in copies], [25, 20, 20, 35])
    lines += ["", "Supply pins", "-----------", ""]
    lines += list_table(["Pin", "Use", "Layers", "Shapes"],
                        [[literal(entry["pin"]), entry["use"], ", ".join(entry["layers"]), entry["shapes"]]
                         for entry in supplies], [20, 20, 40, 20])
    lines += ["", "Signal pins", "-----------", ""]
    headers = ["Pin", "Dir", "Layer", "R0 (um)", "Gate (um2)", "Diffusion (um2)"]
    headers += [f"``{name}``, {ORIENT_NAMES[orient]} (um)" for name, orient, _ in copies]
    table = []
    for row in rows:
        line = [literal(row["pin"]), row["direction"], row["layer"], f"{micron(row['r0'][0])}, {micron(row['r0'][1])}",
                "" if row["gate"] is None else f"{row['gate']:.4f}",
                "" if row["diff"] is None else f"{row['diff']:.4f}"]
        line += [f"{micron(point[0])}, {micron(point[1])}" for point in row["copies"]]
        table.append(line)
    lines += list_table(headers, table, [12, 6, 7, 12, 7, 8] + [12] * len(copies))
    Path(rst_path).write_text("\n".join(lines) + "\n")
    say(f"wrote {rst_path}")


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pad and partition pin tables from the final DEFs")
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--beam-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="pad and bond pad LEF, repeated")
    parser.add_argument("--beam-lef", help="the beam's abstract, checked against its DEF")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--csv-dir", required=True)
    parser.add_argument("--rst-dir", help="where pads.rst and beam_pins.rst go")
    args = parser.parse_args()

    try:
        macros = {}
        for path in args.lef:
            say(f"reading {path}")
            macros.update(read_lef(path))
        abstract = None
        if args.beam_lef:
            say(f"reading {args.beam_lef}")
            abstracts = read_lef(args.beam_lef)

        say(f"reading {args.beam_def}")
        beam = read_def(args.beam_def, set(), sections=("PINS",))
        if args.beam_lef:
            abstract = abstracts.get(beam["name"])
            if abstract is None:
                raise TableError(f"{args.beam_lef} has no macro {beam['name']}")

        say(f"reading {args.chip_def}")
        chip = read_def(args.chip_def, pad_instances(args.chip_def, macros))

        pads, corners = pad_table(chip, macros, args.chip_def)
        say(f"{len(pads)} pads and {len(corners)} corners on the {chip['name']} die")
        rows, supplies, copies = beam_pin_table(chip, beam, abstract, args.copies, args.chip_def, args.beam_def,
                                                args.beam_lef)
        say(f"{len(rows)} signal pins and {len(supplies)} supply pins of {beam['name']} in {len(copies)} copies")
    except TableError as error:
        say(f"FAIL, {error}")
        return 1
    except OSError as error:
        say(f"FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    except (ValueError, IndexError) as error:
        say(f"FAIL, unreadable input: {error}")
        return 1

    Path(args.csv_dir).mkdir(parents=True, exist_ok=True)
    if args.rst_dir:
        Path(args.rst_dir).mkdir(parents=True, exist_ok=True)
    write_pads(pads, corners, Path(args.csv_dir) / "pads.csv",
               Path(args.rst_dir) / "pads.rst" if args.rst_dir else None,
               provenance([args.chip_def]))
    write_beam_pins(rows, supplies, copies, Path(args.csv_dir) / "beam_pins.csv",
                    Path(args.rst_dir) / "beam_pins.rst" if args.rst_dir else None,
                    provenance([args.chip_def, args.beam_def]))
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
