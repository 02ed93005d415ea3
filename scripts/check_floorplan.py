#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"FAIL floorplan check: {name} is not set; make exports it from tools/flow.mk")
    return Path(value)


FLOW_HOME = environment_path("FLOW_HOME")
PLATFORM_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef"
SRAM_LEF = environment_path("PDK_ROOT") / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Signals of both levels are routed on Metal1 to Metal5. The chip's ports are the bond pads on
# TopMetal2, which the limits' top layer allows for them, but no signal wire goes above Metal5.
SIGNAL_TOP = "Metal5"
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
BEAM_ORIENTS = {"u_beam0": "N", "u_beam1": "FN", "u_beam2": "FS", "u_beam3": "S"}
KEEPOUT = 300.0
CHANNEL = 40.0
# Start utilization of each level and the growth that placement may add (doc/physical_chip.rst)
START = {"chip": 0.68, "beam": 0.62}
START_TOLERANCE = 0.01
GROWTH = 0.13
FENCES = ("hub", "east_column")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")

FILL = "(fill)"

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_lef(paths):
    """Macro sizes and, for blocks, the rectangles of signal pins."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and (words[0] == "USE" and words[1] in ("POWER", "GROUND") or words == ["END", pin]):
                pin = None
            elif name and words[0] == "OBS":
                pin = None
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif name and words[:2] == ["END", name]:
                name = pin = None
    return macros


def read_def(path):
    """Units, die, components, pins, regions, groups and every wire shape with its layer."""
    text = Path(path).read_text(errors="replace")
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "shapes": [], "vias": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [entry.strip() for entry in found.group(1).split(";")] if found else []

    design["masters"] = {}
    for entry in section("COMPONENTS"):
        named = re.match(r"- (\S+) (\S+)", entry)
        if named:
            design["masters"][named.group(1).replace("\\", "")] = named.group(2)
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    for entry in section("PINS"):
        found = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found and "+ USE SIGNAL" in entry:
            design["pins"][found.group(1)] = (int(found.group(2)) / scale, int(found.group(3)) / scale)
    for entry in section("REGIONS"):
        found = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if found:
            design["regions"][found.group(1)] = tuple(int(value) / scale for value in found.groups()[1:])
    for entry in section("GROUPS"):
        words = entry.split()
        if words and words[0] == "-":
            members = [word.replace("\\", "") for word in words[2:] if not word.startswith("+")]
            region = words[words.index("REGION") + 1] if "REGION" in words else words[1]
            design["groups"][words[1]] = (region, [member for member in members if member != region])
    for entry in section("VIAS"):
        words = entry.split()
        if words and words[0] == "-":
            design["vias"][words[1]] = {word for word in words if word in LAYERS + CUTS}
    design["nets"] = {}
    for entry in section("NETS"):
        found = re.match(r"- (\S+)", entry)
        if found:
            pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            design["nets"][found.group(1)] = [(comp.replace("\\", ""), pin) for comp, pin in pins]
    for name in ("SPECIALNETS", "NETS"):
        for entry in section(name):
            read_wiring(entry, design, scale, special=name == "SPECIALNETS")
    for entry in section("FILLS"):
        layer = re.search(r"\+?\s*LAYER (\w+)", entry)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer:
                design["shapes"].append((FILL, layer.group(1), tuple(int(value) / scale for value in rect.groups())))
    return design


def read_wiring(entry, design, scale, special):
    """Turn one net's routing into (net, layer, box) shapes; vias count on each of their layers."""
    net = entry.split()[1] if entry.startswith("-") else "?"
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", entry)[1:]:
        words = re.sub(r"\+ SHAPE \w+|\+ MASK \d+|\+ [A-Z]+\b[^(]*?(?=\(|$)", " ", part).split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        width = float(words[1]) / scale if special and len(words) > 1 and words[1].isdigit() else 0.0
        points, last, index = [], None, 1
        while index < len(words):
            if words[index] == "(":
                values = words[index + 1:words.index(")", index)]
                x = last[0] if values[0] == "*" else int(values[0]) / scale
                y = last[1] if values[1] == "*" else int(values[1]) / scale
                last = (x, y)
                points.append(last)
                index = words.index(")", index) + 1
            elif words[index] == "RECT" and index + 6 < len(words):
                # a patch, four offsets from the last point in one pair of brackets
                x0, y0, x1, y1 = (int(words[index + offset]) / scale for offset in (2, 3, 4, 5))
                base = last or (0.0, 0.0)
                design["shapes"].append((net, layer, (base[0] + x0, base[1] + y0, base[0] + x1, base[1] + y1)))
                index += 7
            else:
                if last and not words[index].lstrip("-").isdigit():
                    design["shapes"].append((net, "via:" + words[index], (last[0], last[1], last[0], last[1])))
                index += 1
        # special wires end flush at their points and spread half their width across
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            across_x = half if x0 == x1 else 0.0
            across_y = half if y0 == y1 else 0.0
            design["shapes"].append((net, layer, (min(x0, x1) - across_x, min(y0, y1) - across_y,
                                                  max(x0, x1) + across_x, max(y0, y1) + across_y)))


def via_layers(name, design, tech_vias):
    layers = design["vias"].get(name) or tech_vias.get(name)
    if layers:
        return layers
    found = re.match(r"via(\d)_(\d)", name)
    return {LAYERS[int(found.group(1)) - 1], LAYERS[int(found.group(2)) - 1]} if found else {name}


def tech_via_layers():
    vias, name = {}, None
    for line in (PLATFORM_LEF / "sg13g2_tech.lef").read_text().splitlines():
        words = line.split()
        if words[:1] in (["Via"], ["VIA"]) and len(words) > 1:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


def outline(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def read_settings(level, path, names):
    """Settings as the flow's make reads them, with included files and the platform's defaults."""
    command = ["make", "--no-print-directory", "-s", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={Path(path).resolve()}", *(f"print-{name}" for name in names)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    unset = [name for name in names if not settings.get(name)]
    if result.returncode or unset:
        error = result.stderr.strip().splitlines()[-1:] or [f"no value for {', '.join(unset)}"]
        report(False, f"{level} settings", f"{path}: {error[0]}")
        return None
    return settings


def check_scan(level, design, chains):
    # Spare flops stay out of the chains: their inputs are tied until a metal-only change uses them.
    spares = {name for name in design["components"] if name.startswith("spare_")}
    masters = [component[0] for name, component in design["components"].items() if name not in spares]
    plain = sum(bool(PLAIN_FLOP.match(master)) for master in masters)
    scan = sum(bool(SCAN_FLOP.match(master)) for master in masters)
    spare_flops = sum(bool(PLAIN_FLOP.match(design["components"][name][0])) for name in spares)
    report(plain == 0 and scan > 0, f"{level} scan",
           f"{scan} scan flops, {plain} plain flops, {spare_flops} spare flops left out")
    if not chains:
        report(False, f"{level} chains", "SCAN_CHAINS names no chain as {head tail clock}")
        return

    # follow each chain from its head through scan inputs, buffers and inverters to its tail
    components = design["components"]
    loads = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            loads.setdefault(pin, net)

    def terminal(name):
        return tuple(name.split("/")) if "/" in name else ("PIN", name)

    def next_link(net, tail, on_chain):
        nets, seen = [net], {net}
        for _ in range(8):
            repeaters = []
            for current in nets:
                for comp, pin in design["nets"].get(current, []):
                    master = components.get(comp, ("",))[0]
                    if (comp, pin) == tail:
                        return "tail"
                    if pin == "SCD" and SCAN_FLOP.match(master) and comp not in on_chain:
                        return comp
                    if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        output = loads.get((comp, "Y" if "inv" in master else "X"))
                        if output and output not in seen:
                            seen.add(output)
                            repeaters.append(output)
            nets = repeaters
        return None

    on_chain = set()
    for head, tail, clock in chains:
        net = loads.get(terminal(head))
        cells, ended = [], False
        while net:
            link = next_link(net, terminal(tail), on_chain)
            if link == "tail":
                ended = True
            if link in (None, "tail"):
                break
            cells.append(link)
            on_chain.add(link)
            net = loads.get((link, "Q"))
        last = cells[-1] if cells else "none"
        report(ended and cells and "stage1" not in last, f"{level} chain {head}",
               f"{len(cells)} cells on {clock} to {tail if ended else 'a dead end'}, last {last}")
    left = scan - len(on_chain)
    report(left == 0, f"{level} chains", f"{len(on_chain)} of {scan} scan flops on the {len(chains)} chains")


def check_layers(level, design, settings, limits, tech_vias):
    top_signal = settings.get("MAX_ROUTING_LAYER")
    allowed = top_signal in LAYERS and LAYERS.index(top_signal) <= LAYERS.index(limits["top_layer"])
    report(top_signal == SIGNAL_TOP and allowed, f"{level} signal layers",
           f"the flow routes up to {top_signal}, the layer plan to {SIGNAL_TOP}, the limit is {limits['top_layer']}")
    check_signal_wires(level, design)
    supply = {layer for net, layer, _ in design["shapes"] if net in ("VDD", "VSS") and layer in LAYERS}
    top_supply = max(supply, key=LAYERS.index) if supply else None
    report(top_supply == limits["top_supply_layer"], f"{level} supply layers",
           f"grid tops out on {top_supply}, the limit is {limits['top_supply_layer']}")


def check_signal_wires(level, design):
    highest = LAYERS.index(SIGNAL_TOP)
    signal = [layer for net, layer, _ in design["shapes"] if net not in ("VDD", "VSS", FILL) and layer in LAYERS]
    above = sorted({layer for layer in signal if LAYERS.index(layer) > highest})
    used = sorted(set(signal), key=LAYERS.index)
    report(not above, f"{level} signal wires",
           f"{len(signal)} shapes on {', '.join(used) or 'no layer'}, above {SIGNAL_TOP}: {above or 'none'}")


def check_keepout(design, macros, core, tech_vias):
    keepout = (core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3])
    components = design["components"]
    inside = [name for name, component in components.items()
              if component[0] in macros and overlaps(outline(component, macros), keepout)]
    report(not inside, "chip keep-out cells", f"{len(inside)} in {keepout}{': ' + ', '.join(inside[:3]) if inside else ''}")
    low = set(LAYERS[:-1]) | set(CUTS[:-1])
    metal = set()
    for net, layer, box in design["shapes"]:
        layers = via_layers(layer[4:], design, tech_vias) if layer.startswith("via:") else {layer}
        if layers & low and overlaps(box, keepout):
            metal.add(f"{net} {layer}")
    report(not metal, "chip keep-out metal", f"{len(metal)} shapes below TopMetal2{': ' + ', '.join(sorted(metal)[:3]) if metal else ''}")


def check_routed(design, macros, settings, limits, tech_vias):
    print("chip: routed layout", flush=True)
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    check_keepout(design, macros, core, tech_vias)
    check_signal_wires("chip", design)


def fence_share(design, name, macros):
    """Cell area of a fence's group over the fence, placed or not; None if the DEF has no such fence."""
    if name not in design["regions"] or name not in design["groups"]:
        return None
    used = 0.0
    for member in design["groups"][name][1]:
        master = design["masters"].get(member)
        if master in macros:
            width, height = macros[master]["size"]
            used += width * height
    return used / area(design["regions"][name])


def check_growth(level, name, start, placed):
    """Start utilization within a point of the plan, and placement's growth under its bound."""
    target = START[level]
    if start is None:
        report(False, f"{level} {name} start utilization", "no floorplan or synthesized netlist to read it from")
    else:
        report(abs(start - target) <= START_TOLERANCE + 1e-9, f"{level} {name} start utilization",
               f"{100 * start:.1f}%, planned {100 * target:.0f}% within {100 * START_TOLERANCE:.0f} point")
    if placed is None:
        report(False, f"{level} {name} growth by placement", "no placed cells to read it from")
    elif start is not None:
        growth = placed - start
        report(growth <= GROWTH + 1e-9, f"{level} {name} growth by placement",
               f"{100 * placed:.1f}% placed, {100 * growth:+.1f} points on the start (at most {100 * GROWTH:.0f})")


def netlist_area(path, macros):
    """Area and count of the cells and macros that a flat netlist instantiates."""
    used = 0.0
    count = 0
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", Path(path).read_text(errors="replace"), re.M):
        if master in macros:
            width, height = macros[master]["size"]
            used += width * height
            count += 1
    return used, count


def check_chip(design, macros, settings, limits, tech_vias, floorplan=None):
    print("chip: floorplan", flush=True)
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    report(all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])), "chip die", f"{design['die']} against {die}")

    # beams and channels
    components = design["components"]
    beams = {name: components.get(name) for name in BEAM_ORIENTS}
    for name, orient in BEAM_ORIENTS.items():
        found = beams[name][3] if beams[name] else "missing"
        report(found == orient, f"chip {name} orientation", f"{found}, wanted {orient}")
    if all(beams.values()):
        boxes = {name: outline(beams[name], macros) for name in beams}
        for west, east in (("u_beam0", "u_beam1"), ("u_beam2", "u_beam3")):
            gap = boxes[east][0] - boxes[west][2]
            report(0 < gap <= CHANNEL + 0.001, f"chip channel {west}-{east}", f"{gap:.2f} um (at most {CHANNEL:g})")
        placed = boxes["u_beam0"][1] < boxes["u_beam2"][1] and boxes["u_beam0"][0] < boxes["u_beam1"][0]
        report(placed, "chip beam quadrants", "u_beam0 SW, u_beam1 SE, u_beam2 NW, u_beam3 NE" if placed else "beams out of place")

    # keep-out below TopMetal2
    check_keepout(design, macros, core, tech_vias)

    # start utilization of the fences and growth by placement
    for name in FENCES:
        if name != "hub" and name not in design["regions"]:
            print(f"info chip {name}: no fence in this DEF", flush=True)
            continue
        placed = fence_share(design, name, macros)
        start = fence_share(floorplan, name, macros) if floorplan else None
        check_growth("chip", name, start, placed)
    for name, box in design["regions"].items():
        if name not in FENCES and name in design["groups"]:
            used = sum(area(outline(components[member], macros)) for member in design["groups"][name][1] if member in components)
            print(f"info chip {name}: {100 * used / area(box):.1f}% utilization", flush=True)


def check_beam(design, macros, settings, netlist=None):
    print("beam: floorplan", flush=True)
    die = design["die"]
    components = design["components"]

    # start utilization from the synthesized netlist, growth from the placed cells, both over the core
    core = area(tuple(float(value) for value in settings["CORE_AREA"].split()))
    used = sum(area(outline(component, macros)) for component in components.values() if component[0] in macros)
    start = None
    if netlist and Path(netlist).is_file():
        synthesized, count = netlist_area(netlist, macros)
        print(f"info beam synthesized: {count} cells and macros, {synthesized:.0f} um2", flush=True)
        start = synthesized / core if count else None
    check_growth("beam", "core", start, used / core)

    # every signal pin on the spine (north) edge
    off = [name for name, (x, y) in design["pins"].items() if abs(y - die[3]) > 1.0]
    report(design["pins"] and not off, "beam pin side",
           f"{len(design['pins']) - len(off)} of {len(design['pins'])} signal pins on the north edge{': not ' + ', '.join(off[:3]) if off else ''}")

    # memory pins face the logic
    srams = {name: component for name, component in components.items() if component[0].startswith("RM_IHPSG13")}
    report(bool(srams), "beam memories", f"{len(srams)} placed")
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for name, component in srams.items():
        pins = macros[component[0]]["pins"]
        height = macros[component[0]]["size"][1]
        bottom = all(rect[1] < height / 2 for rect in pins)
        faces_up = bottom == (component[3] in ("S", "FS"))
        box = outline(component, macros)
        logic_up = centre[1] > (box[1] + box[3]) / 2
        report(faces_up == logic_up, f"beam {name} pins", f"{component[3]}, pins face {'north' if faces_up else 'south'}, logic lies {'north' if logic_up else 'south'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", help="placed dbf_chip DEF")
    parser.add_argument("--beam", help="placed dbf_beam DEF")
    parser.add_argument("--chip-floorplan", help="dbf_chip DEF after the floorplan, for the fences' start utilization")
    parser.add_argument("--beam-netlist", help="synthesized dbf_beam netlist, for the start utilization")
    parser.add_argument("--chip-config", default=ROOT / "flow/dbf_chip/config.mk")
    parser.add_argument("--beam-config", default=ROOT / "flow/dbf_beam/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the beam's abstract)")
    parser.add_argument("--routed", action="store_true", help="check only the keep-out and the signal wires of a routed chip DEF")
    args = parser.parse_args()
    if not args.chip and not args.beam:
        parser.error("give --chip, --beam or both")

    beam_lef = ROOT / "build/beam_flow/views/dbf_beam.lef"
    lefs = [PLATFORM_LEF / "sg13g2_stdcell.lef", PLATFORM_LEF / "sg13g2_io.lef", PLATFORM_LEF / "bondpad_70x70.lef",
            *SRAM_LEF.glob("RM_IHPSG13_1P_256x16*.lef"), *args.lef]
    if args.chip and not args.lef:
        lefs.append(beam_lef)
    missing = [str(path) for path in lefs if not Path(path).exists()]
    if missing:
        report(False, "views", f"missing {', '.join(missing)}")
        return 1
    macros = read_lef(lefs)
    tech_vias = tech_via_layers()

    levels = [("chip", args.chip, args.chip_config), ("beam", args.beam, args.beam_config)]
    for level, def_path, config in levels:
        if not def_path:
            continue
        print(f"{level}: reading {def_path}", flush=True)
        design = read_def(def_path)
        unknown = sorted({component[0] for component in design["components"].values()} - macros.keys())
        if unknown:
            report(False, f"{level} views", f"no LEF for {', '.join(unknown[:5])}")
            continue
        names = ["MAX_ROUTING_LAYER", "SCAN_CHAINS", "CORE_AREA"] + (["DIE_AREA"] if level == "chip" else [])
        settings = read_settings(level, config, names)
        if settings is None:
            continue
        chains = re.findall(r"\{(\S+) (\S+) (\S+)\}", settings["SCAN_CHAINS"])
        limits = tomllib.loads((ROOT / f"signoff/dbf_{level}.limits.toml").read_text())["routing"]
        if level == "chip" and args.routed:
            check_routed(design, macros, settings, limits, tech_vias)
            continue
        if level == "chip":
            floorplan = read_def(args.chip_floorplan) if args.chip_floorplan and Path(args.chip_floorplan).is_file() else None
            check_chip(design, macros, settings, limits, tech_vias, floorplan)
        else:
            check_beam(design, macros, settings, args.beam_netlist)
        check_layers(level, design, settings, limits, tech_vias)
        check_scan(level, design, chains)

    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
