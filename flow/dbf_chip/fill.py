# Chip fill

import os
import subprocess
import sys
import time

import pya

DIE_LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
DIRECTIONS = {"Metal1": "x", "Metal2": "y", "Metal3": "x", "Metal4": "y", "Metal5": "x"}
FILLER = 22
PIN = 2
NOFILL = 23
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
PAD_RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
RING_BUS_CELLS = ("sg13g2_Corner", "sg13g2_Filler")
MEMORY_CELLS = ("RM_IHPSG13_1P_256x16_c2_bm_bist",)
# Each part holds the whole chip in memory, so at most four run at once.
PROCESSES = min(int(globals().get("processes", 4)), 4)

started = time.time()
part = globals().get("group", "")


def report(message):
    prefix = f"fill {part}" if part else "fill"
    print(f"{prefix}: [{time.time() - started:5.0f} s] {message}", flush=True)


def microns(value):
    return int(round(value / layout.dbu))


def write_plain(target, path):
    """Write a layout without the dates of GDS headers, so that the same fill gives the same bytes."""
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    target.write(path, options)


def share(region):
    return region.area() * layout.dbu ** 2 / die_area


def flat(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def box_region(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    region.merge()
    return region


def tiles(region, width, height, pitch_x, pitch_y, layers):
    """Place tiles of the given layers in rows wherever they fit inside the region, each polygon with its own origin."""
    tile = layout.create_cell(f"fill_tile_{width}_{height}")
    shape_box = pya.Box(0, 0, microns(width), microns(height))
    for layer_datatype, offset in layers:
        tile.shapes(layout.layer(layer_datatype[0], FILLER)).insert(shape_box.moved(microns(offset), 0))
    footprint = tile.bbox()
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(region, tile.cell_index(), footprint,
                        pya.Vector(microns(pitch_x), 0), pya.Vector(0, microns(pitch_y)),
                        None, None, pya.Vector(0, 0), None, footprint)
    # flatten the tiles, which also removes the tile cell
    scratch.flatten(-1, True)
    placed = {}
    for layer_datatype, _ in layers:
        placed[layer_datatype] = pya.Region(scratch.shapes(layout.layer(layer_datatype[0], FILLER)))
    scratch.delete()
    return placed


def device_fill():
    """Activ and GatPoly outside every cell, one tile holding a square of each 1.1 um apart."""
    # A device layer must never lie over a cell, so the cell outlines with 1.5 um of margin are the
    # keep-out.
    free = inside - cells.sized(microns(1.5))
    free.merge()
    placed = tiles(free, 4.6, 4.8, 11.4, 5.9, [(DIE_LAYERS["Activ"], 0.0), (DIE_LAYERS["GatPoly"], 5.7)])
    regions = {}
    for name in ("Activ", "GatPoly"):
        regions[name] = placed[DIE_LAYERS[name]]
        report(f"{name}: {regions[name].count()} tiles, {share(regions[name]) * 100:.2f}% of the die")
    return regions


def metal_fill(name):
    """Tiles of one metal around its wires, over the beams too, then its window densities."""
    # Fill keeps 0.45 um from every wire of its layer and 0.5 um between its own pieces (the kit asks
    # for 0.42 for both) and stays off the pad ring and the memories. Metal2 takes 0.43 for both,
    # because its wires leave mostly narrow gaps and it stayed just under 35% with the wider spacing.
    # Large tiles go first, then smaller ones and strips along the routing direction into the gaps
    # that remain.
    clearance, gap = (0.43, 0.43) if name == "Metal2" else (0.45, 0.5)
    number, datatype = DIE_LAYERS[name]
    wires = flat((number, datatype)) + flat((number, PIN)) + flat((number, FILLER))
    ring = pads - ring_buses if name == "Metal2" else pads
    keepout = ring.sized(microns(1.0)) + memories.sized(microns(1.0)) + flat(TRANS).sized(microns(1.0))
    free = inside - wires.sized(microns(clearance)) - flat((number, NOFILL)) - keepout
    free.merge()
    free_share = share(free)
    strip = (4.6, 1.0) if DIRECTIONS[name] == "x" else (1.0, 4.6)
    added = pya.Region()
    for width, height in ((4.6, 4.6), (2.0, 2.0), strip, (1.0, 1.0)):
        placed = tiles(free, width, height, width + gap, height + gap, [((number, datatype), 0.0)])[(number, datatype)]
        free -= placed.sized(microns(gap))
        added += placed

    # The pad ring holds almost no Metal2, a fifth of the die, so Metal2 is also filled over the
    # ring's filler and corner cells, which carry only the supply buses on the other layers. The
    # pad cells themselves, with their drivers and clamps, stay clear.

    # fill what Metal2 has left: the free area cut by a grid of gaps into cells of at most 4.6 um,
    # then opened by half the filler's width, so that no piece is narrower than 1 um
    # The tiles alone left Metal2 under 35% of the die, because in the beams its wires leave mostly
    # narrow gaps. The cuts and the wires' clearance keep every piece apart; a piece that still breaks
    # the filler's width or space rule (two pieces meeting at a corner) is dropped.
    die = top.bbox()
    if name == "Metal2":
        cuts = pya.Region()
        for x in range(die.left + microns(4.6), die.right, microns(4.6 + gap)):
            cuts.insert(pya.Box(x, die.bottom, x + microns(gap), die.top))
        for y in range(die.bottom + microns(4.6), die.top, microns(4.6 + gap)):
            cuts.insert(pya.Box(die.left, y, die.right, y + microns(gap)))
        half = microns(0.5)
        pieces = (free - cuts).sized(-half).sized(half) & free
        pieces.merge()
        broken = pieces.width_check(microns(1.0)).polygons(1) + pieces.space_check(microns(0.42)).polygons(1)
        pieces -= pieces.interacting(broken)
        added += pieces
    report(f"{name}: {added.count()} tiles, {share(added) * 100:.2f}% of the die in {free_share * 100:.1f}% free")

    # check the kit's windows of 800 um, 400 um apart
    # A merged layer counts at least as little as the kit's deck, so the lowest window is safe.
    total = wires + added
    total.merge()
    window = microns(800.0)
    step = microns(400.0)
    densities = []
    for x in range(die.left, die.right - window + step, step):
        for y in range(die.bottom, die.top - window + step, step):
            left = min(x, die.right - window)
            bottom = min(y, die.bottom + die.height() - window)
            frame = pya.Box(left, bottom, left + window, bottom + window)
            densities.append(total.area(frame) / frame.area())
    report(f"{name}: {share(total) * 100:.1f}% of the die, windows {min(densities) * 100:.1f}% to {max(densities) * 100:.1f}%")
    return {name: added}


# read the final layout
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
die_area = top.bbox().width() * top.bbox().height() * layout.dbu ** 2
report(f"read {input}, top cell {top.name}")

# split the work by layer over a few processes
if not part:
    groups = ["Metal1", "Metal2", "device", "Metal3", "Metal4", "Metal5"]
    outputs = {group: f"{output}.{group}.gds" for group in groups}
    running = []
    failed = []
    for group in groups:
        while len(running) >= PROCESSES:
            time.sleep(1)
            for done in [entry for entry in running if entry[1].poll() is not None]:
                running.remove(done)
                if done[1].returncode != 0:
                    failed.append(done[0])
        command = ["klayout", "-b", "-r", __file__, "-rd", f"input={input}", "-rd", f"output={outputs[group]}",
                   "-rd", f"core={core}", "-rd", f"keepout={keepout}", "-rd", f"group={group}"]
        running.append((group, subprocess.Popen(command)))
    for group, process in running:
        if process.wait() != 0:
            failed.append(group)
    if failed:
        raise RuntimeError(f"fill: the fill of {', '.join(failed)} failed")

    # merge the fill into the top cell
    for group in groups:
        layout.read(outputs[group])
        os.remove(outputs[group])
    write_plain(layout, output)
    report(f"wrote {output}")
    sys.exit(0)

# find the area inside the seal ring
seal = flat(EDGE_SEAL)
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("fill: no seal ring (EdgeSeal) in the layout, so the fill has no boundary")
inside = inside.sized(-microns(5.0))

# keep every layer below TopMetal2 out of the sensor keep-out
core_x0, core_y0, core_x1, core_y1 = (float(value) for value in core.split())
edge = float(keepout)
keepout_box = pya.Box(microns(core_x1 - edge), microns(core_y1 - edge), microns(core_x1), microns(core_y1))
inside -= pya.Region(keepout_box)

# collect cell outlines
# The seal ring and the router's own fill cover the die and are left out.
cell_boxes = []
pad_boxes = []
bus_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if inside.bbox().inside(box) or name.endswith("_DEF_FILL"):
        continue
    cell_boxes.append(box)
    if name.startswith(PAD_RING_CELLS):
        pad_boxes.append(box)
    if name.startswith(RING_BUS_CELLS):
        bus_boxes.append(box)
cells = box_region(cell_boxes)
pads = box_region(pad_boxes)
ring_buses = box_region(bus_boxes)

# collect memory outlines inside the beams
memory_boxes = []
iterator = top.begin_instances_rec()
iterator.targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in MEMORY_CELLS]
while not iterator.at_end():
    if iterator.inst_cell().name in MEMORY_CELLS:
        memory_boxes.append(iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans()))
    iterator.next()
memories = box_region(memory_boxes)
report(f"{len(cell_boxes)} cells, {len(pad_boxes)} of them in the pad ring, {len(memory_boxes)} memories")

# write this part's fill alone
regions = device_fill() if part == "device" else metal_fill(part)
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
for name, region in regions.items():
    result_top.shapes(result.layer(DIE_LAYERS[name][0], FILLER)).insert(region)
write_plain(result, output)
