#!/usr/bin/env python3
# Supply solvers on one row of cells

import argparse
import csv
import sys
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CompareError(Exception):
    pass


def read_csv(path, header):
    if not path.is_file():
        raise CompareError(f"no file {path}")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != header:
        raise CompareError(f"{path}:1: unexpected header")
    return rows[1:]


def pin_voltage(folder, net, instance):
    for row in read_csv(folder / f"{net}.voltage.csv", VOLTAGE_HEADER):
        if row[0] == instance:
            return float(row[5])
    raise CompareError(f"{folder / (net + '.voltage.csv')} has no pin of {instance}")


def crossing(folder, net, cut, low, high):
    """Metal1 current across the line x = cut between y = low and y = high, and the branch count."""
    total = 0.0
    count = 0
    for row in read_csv(folder / f"{net}.current.csv", CURRENT_HEADER):
        if row[0] != "Metal1" or row[3] != "Metal1":
            continue
        x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
        if min(x0, x1) < cut < max(x0, x1) and low <= min(y0, y1) and max(y0, y1) <= high:
            total += float(row[6])
            count += 1
    return total, count


def main():
    parser = argparse.ArgumentParser(description="Compares the drop and the rail current that each solver gives on one row.")
    parser.add_argument("--solve", action="append", required=True, help="NAME=FOLDER of one solve; may repeat")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--load", default="u_load", help="the instance at the end of the row")
    parser.add_argument("--load-current", type=float, required=True, help="the load's current in A")
    parser.add_argument("--cut", type=float, action="append", required=True,
                        help="x of a line between the strap and the load, in um; may repeat")
    parser.add_argument("--rail", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="the band of y around the load's rail, in um")
    args = parser.parse_args()

    try:
        print(f"{'solve':10} {'load pin drop':>14}" + "".join(f"   current at x = {cut:5.2f}" for cut in args.cut))
        for item in args.solve:
            name, folder = item.split("=", 1)
            volts = pin_voltage(Path(folder), args.net, args.load)
            drop = volts if args.net == "VSS" else 1.2 - volts
            line = f"{name:10} {drop * 1e3:11.3f} mV"
            for cut in args.cut:
                current, count = crossing(Path(folder), args.net, cut, *args.rail)
                line += f"   {current * 1e3:8.4f} mA in {count}"
            print(line)
        print(f"the load draws {args.load_current * 1e3:.4f} mA, all of which crosses each line on its rail")
    except CompareError as error:
        print(f"COMPARE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
