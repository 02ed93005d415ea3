#!/usr/bin/env python3
# Peak power against the workload's

import argparse
import csv
import json
import sys
from pathlib import Path

WORKLOAD_TO_PEAK = 1.034
ANNOTATED_SHARE = 0.95
BEAMS = ("u_beam0", "u_beam1", "u_beam2", "u_beam3")
SUMMARY_HEADER = ["figure", "value"]
FIGURES = ("internal_w", "switching_w", "leakage_w", "total_w", "nets", "missing_nets", "pins", "unannotated_pins")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_peak_power: {text}", flush=True)


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.is_file():
        raise CheckError(f"no file {path}")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != SUMMARY_HEADER:
        raise CheckError(f"{path}:1: not a power summary")
    figures = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != 2:
                raise ValueError
            figures[row[0]] = float(row[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(row)}'")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{path} gives no {missing[0]}")
    if not figures["total_w"] > 0:
        raise CheckError(f"{path} gives no power")
    return figures


def read_load(folder, label):
    """Power in mW of the top cells, of each beam copy and of the chip, and the annotation of each scope."""
    top = read_summary(folder / "dbf_chip")
    beams = {beam: read_summary(folder / beam) for beam in BEAMS}
    scopes = {"dbf_chip": top} | beams
    for scope, figures in scopes.items():
        share = 1.0 - figures["unannotated_pins"] / figures["pins"] if figures["pins"] else 0.0
        say(f"{label} {scope}: {figures['total_w'] * 1e3:.3f} mW, {share:.2%} of {figures['pins']:.0f} pins annotated, "
            f"{figures['missing_nets']:.0f} of {figures['nets']:.0f} simulated nets not in the layout")
        if share < ANNOTATED_SHARE:
            raise CheckError(f"{label} {scope}: only {share:.2%} of the pins have simulated activity, below {ANNOTATED_SHARE:.0%}")
    load = {"top": top["total_w"] * 1e3}
    load |= {beam: figures["total_w"] * 1e3 for beam, figures in beams.items()}
    load["beams"] = sum(load[beam] for beam in BEAMS)
    load["chip"] = load["top"] + load["beams"]
    return load


def read_signoff(path):
    if path is None:
        return None
    if not path.is_file():
        say(f"no sign-off report {path}, so no comparison with it")
        return None
    try:
        return float(json.loads(path.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no figure power_mw")


def main():
    parser = argparse.ArgumentParser(description="Holds the peak workload's power to the workload's times the rate ratio.")
    parser.add_argument("--peak", type=Path, required=True, help="power folders of the peak run")
    parser.add_argument("--workload", type=Path, required=True, help="power folders of the workload run, made the same way")
    parser.add_argument("--signoff-beam", type=Path, help="report.json of the beam's sign-off run, for comparison only")
    parser.add_argument("--signoff-chip", type=Path, help="report.json of the chip's sign-off run, for comparison only")
    parser.add_argument("--out", type=Path, help="JSON file for the figures")
    args = parser.parse_args()

    try:
        say(f"peak {args.peak}, workload {args.workload}, bar {WORKLOAD_TO_PEAK} x workload")
        peak = read_load(args.peak, "peak")
        workload = read_load(args.workload, "workload")
        signoff = {"u_beam0": read_signoff(args.signoff_beam), "chip": read_signoff(args.signoff_chip)}
    except CheckError as error:
        print(f"PEAK POWER FAIL: {error}")
        return 1

    # compare each part
    print(f"{'part':8} {'workload':>10} {'peak':>10} {'ratio':>7} {'1.034 x workload':>17} {'sign-off':>10}")
    for part in ("top", *BEAMS, "beams", "chip"):
        ratio = peak[part] / workload[part]
        known = signoff.get(part)
        print(f"{part:8} {workload[part]:7.3f} mW {peak[part]:7.3f} mW {ratio:7.4f} {WORKLOAD_TO_PEAK * workload[part]:14.3f} mW "
              f"{(f'{known:7.3f} mW' if known else '-'):>10}")
    failures = []
    for part in ("u_beam0", "chip"):
        ratio = peak[part] / workload[part]
        if ratio > WORKLOAD_TO_PEAK:
            failures.append(f"{part} draws {ratio:.4f} times the workload's power at the peak, above {WORKLOAD_TO_PEAK}")

    if args.out:
        args.out.write_text(json.dumps({"peak_mw": peak, "workload_mw": workload, "signoff_mw": signoff,
                                        "ratio": {part: peak[part] / workload[part] for part in peak}}, indent=2) + "\n")
    for failure in failures:
        print(f"PEAK POWER FAIL: {failure}")
    if failures:
        return 1
    print(f"PEAK POWER PASS: the beam and the chip draw at most {WORKLOAD_TO_PEAK} times the workload's power at the peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
