#!/usr/bin/env python3
# Supply electromigration check

import argparse
import csv
import math
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WORKLOAD_TO_PEAK = 1.034
TARGET_MARGIN = 1.25
SCALE = TARGET_MARGIN * WORKLOAD_TO_PEAK
BAR = 0.70
NETS = ("VDD", "VSS")
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_HEADER = ["net", "kind", "layer", "array", "xlo", "ylo", "xhi", "yhi"]
TOLERANCE = 0.0005

# The solver joins nodes closer than ten tracks, at most 10 um, so a via row can lie
# that far from the cuts it stands for.
VIA_REACH = 10.0

BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_em: {text}", flush=True)


# read the technology limits

def read_tech(path):
    if not path.is_file():
        raise CheckError(f"no technology LEF at {path}")
    order = []
    limits = {}
    block = None
    name = None
    kind = None
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in BLOCKS:
                block = words[0]
                name = words[1] if len(words) > 1 and words[1] != ";" else words[0]
                kind = None
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            if block == "LAYER":
                order.append((name, kind))
            block = None
            continue
        if block != "LAYER":
            continue
        if words[0] == "TYPE":
            kind = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                limits[name] = float(words[2])
            else:
                raise CheckError(f"{path}:{number}: {name} gives DCCURRENTDENSITY as a table, which this check does not read")
    if not order:
        raise CheckError(f"{path} defines no layer")
    return order, limits


def cut_between(order, lower, upper):
    names = [name for name, _ in order]
    if lower not in names or upper not in names:
        return None
    first, last = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in order[first + 1:last] if kind == "CUT"]
    routing = [name for name, kind in order[first + 1:last] if kind == "ROUTING"]
    if len(cuts) != 1 or routing:
        return None
    return cuts[0]


# export the supply shapes from inside OpenROAD

def oriented(orient, x, y):
    return {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x),
    }[orient]


def placed(transform, box):
    orient = transform.getOrient()
    dx, dy = transform.getOffset()
    x0, y0 = oriented(orient, box[0], box[1])
    x1, y1 = oriented(orient, box[2], box[3])
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def export_shapes(layout, lefs, nets, out):
    import odb

    database = odb.dbDatabase.create()
    if layout.endswith(".def"):
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), layout)
    else:
        odb.read_db(database, layout)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    array = 0
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(SHAPE_HEADER)

        # take the outlines of hardened blocks
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and inst.isPlaced():
                box = inst.getBBox()
                writer.writerow(["*", "block", inst.getMaster().getName(), inst.getName()] +
                                [f"{value / unit:.4f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])

        for name in nets:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"check_em: {layout} has no net {name}")

            def put(kind, layer, box, group=""):
                writer.writerow([name, kind, layer.getName(), group] + [f"{value / unit:.4f}" for value in box])

            # take special wires and via arrays
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        if box.getTechLayer().getRoutingLevel() > 0:
                            put("wire", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    array += 1
                    for part in via.getBoxes():
                        shape = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                        if part.getTechLayer().getRoutingLevel() == 0:
                            put("cut", part.getTechLayer(), shape, array)
                        else:
                            put("wire", part.getTechLayer(), shape)

            # take cell and macro pins
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not inst.isPlaced():
                    continue
                transform = inst.getTransform()
                master = inst.getMaster()
                outline = placed(transform, (0, 0, master.getWidth(), master.getHeight()))
                bbox = inst.getBBox()
                if outline != (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
                    raise SystemExit(f"check_em: cannot place the pins of {inst.getName()} ({transform.getOrient()})")
                for pin in iterm.getMTerm().getMPins():
                    for part in pin.getGeometry():
                        if part.isVia() or part.getTechLayer().getRoutingLevel() == 0:
                            continue
                        put("wire", part.getTechLayer(), placed(transform, (part.xMin(), part.yMin(), part.xMax(), part.yMax())))

            # take block pins
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if not box.isVia() and box.getTechLayer().getRoutingLevel() > 0:
                            put("wire", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def make_shapes(layout, lefs, work):
    if not layout.is_file():
        raise CheckError(f"no layout at {layout}")
    if layout.suffix == ".def" and not lefs:
        raise CheckError(f"{layout} needs its LEF files (--layout-lef)")
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"no LEF file {lef}")
    work.mkdir(parents=True, exist_ok=True)
    shapes = work / "shapes.csv"
    stamp = work / "shapes.source"
    status = layout.stat()
    source = f"{layout.resolve()} {status.st_size} {status.st_mtime_ns}\n"
    if shapes.is_file() and stamp.is_file() and stamp.read_text() == source:
        say(f"supply shapes of {layout} from {shapes}")
        return shapes
    say(f"writing the supply shapes of {layout} to {shapes}")
    environment = dict(os.environ, EM_LAYOUT=str(layout), EM_SHAPES=str(shapes), EM_NETS=",".join(NETS),
                       EM_LEFS=",".join(str(lef) for lef in lefs))
    command = ["openroad", "-python", "-no_splash", "-no_init", "-threads", "1", str(Path(__file__).resolve())]
    log = work / "shapes.log"
    with log.open("w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not shapes.is_file():
        raise CheckError(f"OpenROAD could not write the supply shapes (see {log})")
    stamp.write_text(source)
    return shapes


# index shapes by area

class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)

    def span(self, low, high):
        return range(math.floor(low / self.step), math.floor(high / self.step) + 1)

    def add(self, box, item):
        for i in self.span(box[0], box[2]):
            for j in self.span(box[1], box[3]):
                self.cells[(i, j)].append(item)

    def near(self, x, y, reach=0.0):
        found = {}
        for i in self.span(x - reach, x + reach):
            for j in self.span(y - reach, y + reach):
                for item in self.cells.get((i, j), ()):
                    found[id(item)] = item
        return found.values()


def contains(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def read_shapes(path, net):
    wires = defaultdict(lambda: Grid(5.0))
    arrays = {}
    blocks = []
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != SHAPE_HEADER:
            raise CheckError(f"{path}:1: not a table of supply shapes")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(SHAPE_HEADER):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            if row[0] != net and row[1] != "block":
                continue
            try:
                box = tuple(float(value) for value in row[4:8])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            if row[1] == "block":
                blocks.append(box)
            elif row[1] == "wire":
                wires[row[2]].add(box, box)
            elif row[1] == "cut":
                key = (row[2], row[3])
                if key in arrays:
                    low = arrays[key]["box"]
                    arrays[key]["box"] = (min(low[0], box[0]), min(low[1], box[1]), max(low[2], box[2]), max(low[3], box[3]))
                    arrays[key]["cuts"] += 1
                else:
                    arrays[key] = {"layer": row[2], "box": box, "cuts": 1, "current": 0.0}
            else:
                raise CheckError(f"{path}:{number}: unknown shape kind '{row[1]}'")
    cuts = defaultdict(lambda: Grid(VIA_REACH))
    for array in arrays.values():
        cuts[array["layer"]].add(array["box"], array)
    return wires, cuts, list(arrays.values()), blocks


# find the width of a segment
# Where several shapes hold a segment, the widest one that runs along it counts, else the
# narrowest. A segment inside a via enclosure that sits across a wider strap therefore gets the
# enclosure's width, which errs on the safe side.

def across(box, axis):
    return box[3] - box[1] if axis == 0 else box[2] - box[0]


def along(box, axis):
    return box[2] - box[0] if axis == 0 else box[3] - box[1]


def width_of(boxes, axis):
    running = [across(box, axis) for box in boxes if along(box, axis) >= across(box, axis)]
    if running:
        return max(running)
    return min(across(box, axis) for box in boxes)


def segment_width(grid, x0, y0, x1, y1):
    axis = 0 if abs(x1 - x0) >= abs(y1 - y0) else 1
    first = [box for box in grid.near(x0, y0) if contains(box, x0, y0)]
    second = [box for box in grid.near(x1, y1) if contains(box, x1, y1)]
    if not first or not second:
        return None
    both = [box for box in first if contains(box, x1, y1)]
    if both:
        return width_of(both, axis)
    return min(width_of(first, axis), width_of(second, axis))


# read the currents

def read_currents(path):
    if not path.is_file():
        raise CheckError(f"no current file {path}")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CURRENT_HEADER:
            raise CheckError(f"{path}:1: not a current file of the IR check")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def check_net(net, rows, shapes, order, limits, scale):
    wires, cuts, arrays, blocks = read_shapes(shapes, net)
    worst = {}
    missing = []
    segments = 0
    vias = 0
    links = 0

    def keep(layer, kind, share, text):
        if (layer, kind) not in worst or share > worst[(layer, kind)][0]:
            worst[(layer, kind)] = (share, text)

    # hold wires to mA per um of width
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 != layer1:
            continue
        if layer0 not in limits:
            raise CheckError(f"{net}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
        segments += 1
        width = segment_width(wires[layer0], x0, y0, x1, y1)
        if width is None:
            missing.append(f"{layer0} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            continue
        milliamps = amperes * 1000.0 * scale
        share = milliamps / (limits[layer0] * width)
        keep(layer0, "wire", share,
             f"{milliamps:.4f} mA in {width:.3f} um at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})")

    # add each via row to its array
    # The solver merges the cuts of an array into a few nodes, so an array is judged by the mean
    # current of its cuts.
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 == layer1:
            continue
        cut = cut_between(order, layer0, layer1)

        # A solver may join a block's pins inside its outline, where the layout has no via.
        inside = any(contains(block, x0, y0) and contains(block, x1, y1) for block in blocks)
        if cut is None and inside:
            links += 1
            continue
        if cut is None:
            raise CheckError(f"{net}: no single cut layer joins {layer0} and {layer1}")
        if cut not in limits:
            raise CheckError(f"{net}: {cut} has no DCCURRENTDENSITY in the technology LEF")
        vias += 1
        x = (x0 + x1) / 2.0
        y = (y0 + y1) / 2.0
        nearest = None
        for array in cuts[cut].near(x, y, VIA_REACH):
            gap = distance(array["box"], x, y)
            if gap > VIA_REACH:
                continue
            centre = math.hypot((array["box"][0] + array["box"][2]) / 2.0 - x, (array["box"][1] + array["box"][3]) / 2.0 - y)
            if nearest is None or (gap, centre) < nearest[0]:
                nearest = ((gap, centre), array)
        if nearest is None and inside:
            links += 1
            continue
        if nearest is None:
            missing.append(f"{cut} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            continue
        nearest[1]["current"] += amperes

    # hold vias to mA per cut
    for array in arrays:
        if array["layer"] not in limits:
            raise CheckError(f"{net}: {array['layer']} has no DCCURRENTDENSITY in the technology LEF")
        milliamps = array["current"] * 1000.0 * scale
        share = milliamps / (limits[array["layer"]] * array["cuts"])
        box = array["box"]
        keep(array["layer"], "via", share,
             f"{milliamps:.4f} mA in {array['cuts']} cuts at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})")

    if missing:
        raise CheckError(f"{net}: {len(missing)} segments lie on no supply shape of the layout, first {missing[0]}")
    say(f"{net}: {len(rows)} rows, {segments} wire segments, {vias} via rows in {len(arrays)} via arrays"
        + (f", {links} links inside hardened blocks left out" if links else ""))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Holds every supply wire and via under its share of the DC current limit.")
    parser.add_argument("run", type=Path, help="sign-off output folder with ir/NET.current.csv, or with --peak a folder with NET.current.csv")
    parser.add_argument("--layout", type=Path, help="database or DEF the IR check solved (default RUN/layout/final.odb)")
    parser.add_argument("--layout-lef", type=Path, action="append", default=[], help="LEF file of a DEF layout, technology first")
    parser.add_argument("--peak", action="store_true", help="the run's currents are at 1.25 x peak already")
    parser.add_argument("--shapes", type=Path, help="table of supply shapes, in place of the layout")
    parser.add_argument("--lef", type=Path, default=Path(os.path.expandvars(TECH_LEF)))
    parser.add_argument("--work", type=Path, help="folder for the shape table (default build/power/em/RUN)")
    args = parser.parse_args()

    try:
        say(f"limits from {args.lef}")
        order, limits = read_tech(args.lef)
        say("limits: " + ", ".join(f"{name} {limits[name]:g} mA/{'cut' if kind == 'CUT' else 'um'}"
                                   for name, kind in order if name in limits))
        scale = 1.0 if args.peak else SCALE
        if args.peak:
            say(f"currents as given, at {TARGET_MARGIN} x peak; bar {BAR:.0%} of the limit")
        else:
            say(f"currents x {SCALE:.4f} ({TARGET_MARGIN} x peak, peak {WORKLOAD_TO_PEAK} x workload), bar {BAR:.0%} of the limit")

        # A sign-off run keeps its current files in ir/, an analysis of its own in its folder
        folder = args.run / "ir" if not args.peak else args.run
        currents = {net: folder / f"{net}.current.csv" for net in NETS}
        rows = {net: read_currents(path) for net, path in currents.items()}

        if args.shapes:
            if not args.shapes.is_file():
                raise CheckError(f"no shape table {args.shapes}")
            shapes = args.shapes
        else:
            work = args.work or Path("build/power/em") / str(args.run).strip("/").replace("/", "_")
            shapes = make_shapes(args.layout or args.run / "layout" / "final.odb", args.layout_lef, work)

        results = []
        for net in NETS:
            worst = check_net(net, rows[net], shapes, order, limits, scale)
            for (layer, kind), (share, text) in sorted(worst.items(), key=lambda item: [name for name, _ in order].index(item[0][0])):
                print(f"{net:4} {layer:10} {kind:4} {share:7.1%}  {text}")
                results.append((share, net, layer, kind))
    except CheckError as error:
        print(f"EM FAIL: {error}")
        return 1

    share, net, layer, kind = max(results)
    over = [result for result in results if result[0] > BAR]
    if over:
        print(f"EM FAIL: worst {share:.1%} of the DC limit ({net} {layer} {kind}), bar {BAR:.0%}, {len(over)} of {len(results)} over")
        return 1
    print(f"EM PASS: worst {share:.1%} of the DC limit ({net} {layer} {kind}), bar {BAR:.0%}")
    return 0


if __name__ == "__main__":
    if os.environ.get("EM_SHAPES"):
        export_shapes(os.environ["EM_LAYOUT"], [lef for lef in os.environ["EM_LEFS"].split(",") if lef],
                      os.environ["EM_NETS"].split(","), os.environ["EM_SHAPES"])
    else:
        sys.exit(main())
