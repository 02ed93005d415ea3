#!/usr/bin/env python3
# Gcell edges over their capacity

import argparse
import sys


class UsageError(Exception):
    pass


def number(text, path, line_number):
    try:
        value = int(text)
    except ValueError:
        raise UsageError(f"{path} line {line_number}: '{text}' is not a whole number")
    if value < 0:
        raise UsageError(f"{path} line {line_number}: negative value {value}")
    return value


def read_usage(path, kind):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != ["usage", kind]:
        raise UsageError(f"{path} does not begin with 'usage {kind}'")

    usage = {"path": path, "layers": {}, "blocks": {}, "edges": {}}
    fields = 6 if kind == "tracks" else 5
    ended = False
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if ended:
            raise UsageError(f"{path} line {line_number}: text after the end line")
        if not words:
            raise UsageError(f"{path} line {line_number}: empty line")
        key = words[0]
        if key == "gcells" and len(words) == 6:
            usage["gcells"] = [number(word, path, line_number) for word in words[1:]]
        elif key == "core" and len(words) == 5:
            usage["core"] = [number(word, path, line_number) for word in words[1:]]
        elif key == "block" and len(words) == 6:
            usage["blocks"][words[1]] = [number(word, path, line_number) for word in words[2:]]
        elif key == "layer" and len(words) == 3 and words[2] in ("HORIZONTAL", "VERTICAL"):
            usage["layers"][words[1]] = words[2]
        elif key == "end" and len(words) == 2:
            if number(words[1], path, line_number) != len(usage["edges"]):
                raise UsageError(f"{path}: the end line counts {words[1]} edges, the file holds "
                                 f"{len(usage['edges'])}")
            ended = True
        elif key in usage["layers"] and len(words) == fields:
            if "gcells" not in usage:
                raise UsageError(f"{path} line {line_number}: an edge before the gcells line")
            values = [number(word, path, line_number) for word in words[1:]]
            x, y = values[0], values[1]
            columns, rows = usage["gcells"][2], usage["gcells"][3]
            if x >= columns or y >= rows:
                raise UsageError(f"{path} line {line_number}: gcell ({x}, {y}) outside the "
                                 f"{columns} x {rows} grid")
            if (key, x, y) in usage["edges"]:
                raise UsageError(f"{path} line {line_number}: {key} ({x}, {y}) given twice")
            if kind == "tracks":
                tracks, blocked, used = values[2:]
                if blocked > tracks:
                    raise UsageError(f"{path} line {line_number}: more tracks blocked than there are")
                if used < blocked:
                    raise UsageError(f"{path} line {line_number}: usage below the blocked tracks")
                usage["edges"][(key, x, y)] = (tracks, blocked, used)
            else:
                usage["edges"][(key, x, y)] = tuple(values[2:])
        else:
            raise UsageError(f"{path} line {line_number}: cannot read '{line}'")

    if not ended:
        raise UsageError(f"{path} has no end line, so it was cut short")
    for needed in ("gcells", "core"):
        if needed not in usage:
            raise UsageError(f"{path} has no {needed} line")
    if not usage["layers"] or not usage["edges"]:
        raise UsageError(f"{path} holds no layer or no edge")
    expected = usage["gcells"][2] * usage["gcells"][3] * len(usage["layers"])
    if len(usage["edges"]) != expected:
        raise UsageError(f"{path} holds {len(usage['edges'])} edges of the grid's {expected}")
    return usage


def edge_point(usage, edge):
    layer, x, y = edge
    step_x, step_y = usage["gcells"][0], usage["gcells"][1]
    if usage["layers"][layer] == "VERTICAL":
        return ((x + 0.5) * step_x, (y + 1) * step_y)
    return ((x + 1) * step_x, (y + 0.5) * step_y)


def area_of(usage, edge):
    point = edge_point(usage, edge)
    core = usage["core"]
    if not (core[0] <= point[0] <= core[2] and core[1] <= point[1] <= core[3]):
        return "outside the core"
    blocks = list(usage["blocks"].values())
    if not blocks:
        return "elsewhere"
    east = max(box[2] for box in blocks)
    if point[0] >= east:
        return "east column"
    lowest = min(box[1] for box in blocks)
    spine_bottom = max(box[3] for box in blocks if box[1] == lowest)
    upper = [box[1] for box in blocks if box[1] > lowest]
    spine_top = min(upper) if upper else spine_bottom
    if spine_bottom <= point[1] <= spine_top:
        return "spine"
    return "elsewhere"


def edge_place(usage, layer, x, y):
    step_x, step_y, _, _, unit = usage["gcells"]
    if usage["layers"][layer] == "VERTICAL":
        return (f"x {x * step_x / unit:.1f}-{(x + 1) * step_x / unit:.1f}, "
                f"y {(y + 1) * step_y / unit:.1f}")
    return (f"x {(x + 1) * step_x / unit:.1f}, "
            f"y {y * step_y / unit:.1f}-{(y + 1) * step_y / unit:.1f}")


def main():
    parser = argparse.ArgumentParser(description="gcell edges over their adjusted and real capacity")
    parser.add_argument("--saved", required=True, help="usage as the flow's router saved it")
    parser.add_argument("--tracks", required=True, help="usage against every track, less blockages")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="count only the edges inside this box, in um")
    arguments = parser.parse_args()

    try:
        print(f"route usage: reading {arguments.saved}")
        saved = read_usage(arguments.saved, "saved")
        print(f"route usage: reading {arguments.tracks}")
        real = read_usage(arguments.tracks, "tracks")
        if saved["gcells"] != real["gcells"] or saved["layers"] != real["layers"]:
            raise UsageError("the two files hold different grids or layers")
        if set(saved["edges"]) != set(real["edges"]):
            raise UsageError("the two files hold different edges")
    except UsageError as error:
        print(f"route usage: FAIL {error}")
        return 1

    layers = list(real["layers"])
    step_x, _, columns, rows, unit = real["gcells"]
    print(f"route usage: {columns} x {rows} gcells of {step_x / unit:g} um, layers {' '.join(layers)}")

    # keep the edges of a region
    if arguments.region:
        x0, y0, x1, y1 = (value * unit for value in arguments.region)
        inside = set()
        for edge in real["edges"]:
            point = edge_point(real, edge)
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                inside.add(edge)
        if not inside:
            print("route usage: FAIL the region holds no gcell edge")
            return 1
        for usage in (saved, real):
            usage["edges"] = {edge: value for edge, value in usage["edges"].items() if edge in inside}
        print(f"route usage: {len(inside)} gcell edges inside {' '.join(f'{value:g}' for value in arguments.region)} um")

    # count the edges over each capacity
    adjusted = {layer: [0, 0] for layer in layers}
    for (layer, _, _), (tracks, used) in saved["edges"].items():
        if used > tracks:
            adjusted[layer][0] += 1
            adjusted[layer][1] += used - tracks
    over = {}
    for edge, (tracks, blocked, used) in real["edges"].items():
        if used > tracks:
            over[edge] = used - tracks
    per_layer = {layer: [0, 0] for layer in layers}
    areas = {}
    for edge, excess in over.items():
        per_layer[edge[0]][0] += 1
        per_layer[edge[0]][1] += excess
        area = area_of(real, edge)
        areas[area] = areas.get(area, 0) + 1

    print()
    print(f"Edges over the adjusted capacity (the router's own count): "
          f"{sum(count for count, _ in adjusted.values())}, by "
          f"{sum(excess for _, excess in adjusted.values())} tracks")
    print("  " + "  ".join(f"{layer} {adjusted[layer][0]}" for layer in layers))
    print(f"Edges over the real capacity (every track, less blockages): {len(over)}, by "
          f"{sum(over.values())} tracks")
    print("  " + "  ".join(f"{layer} {per_layer[layer][0]}" for layer in layers))
    if over:
        print("  by area: " + ", ".join(f"{area} {count}" for area, count in
                                        sorted(areas.items(), key=lambda item: -item[1])))
    else:
        print("No edge exceeds its real capacity.")
        return 0

    # rank by the excess on the layer, then by the excess over all layers of that direction
    def direction_excess(edge):
        layer, x, y = edge
        total = 0
        for other in layers:
            if real["layers"][other] == real["layers"][layer]:
                tracks, blocked, used = real["edges"][(other, x, y)]
                total += used - tracks
        return total

    ranked = sorted(over, key=lambda edge: (-over[edge], -direction_excess(edge), edge[1], edge[2]))
    print()
    print(f"The {min(arguments.worst, len(ranked))} worst edges over the real capacity, "
          f"wires / free tracks of each layer along the edge")
    header = f"  {'edge (um)':28}" + "".join(f"{layer:>10}" for layer in layers) + "   tracks, blocked"
    print(header)
    for layer, x, y in ranked[:arguments.worst]:
        cells = []
        for other in layers:
            if real["layers"][other] != real["layers"][layer]:
                cells.append(f"{'-':>10}")
                continue
            tracks, blocked, used = real["edges"][(other, x, y)]
            cells.append(f"{used - blocked}/{tracks - blocked}".rjust(10))
        tracks, blocked, _ = real["edges"][(layer, x, y)]
        print(f"  {edge_place(real, layer, x, y):28}" + "".join(cells) +
              f"   {layer} {tracks}, {blocked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
