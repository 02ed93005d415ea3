#!/usr/bin/env python3
"""Run the project's deck of the kit's recommended rules (signoff/rules/recommended.drc) outside sign-off.

  layout_rules.py --gds FILE --top CELL --out DIR     fails on any marker
  layout_rules.py --cases DIR --out DIR               each case must give the marker count it names

A case is a text file of lines 'expect N', 'metal X0 Y0 X1 Y1' (TopMetal2) and 'inductor X0 Y0 X1 Y1',
in um; '#' starts a comment. The script draws it into a GDS of its own before the deck reads it.
A report that is missing or holds no TM2.bR category fails, as does any line that cannot be read.
"""
import argparse
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "rules" / "recommended.drc"
RULES = ["TM2.bR"]
LAYERS = {"metal": (134, 0), "inductor": (27, 0)}


def run_deck(gds, top, report, log):
    """Run the deck on one GDS and give {rule: [marker values]}; raise on any failure to read."""
    gds, report = pathlib.Path(gds).resolve(), pathlib.Path(report).resolve()
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the deck ended with status {result.returncode}, log {log}")
    if not report.exists():
        raise RuntimeError(f"the deck wrote no report, log {log}")
    root = ElementTree.parse(report).getroot()
    categories = {element.findtext("name").strip("'") for element in root.find("categories").iter("category")}
    markers = {}
    for rule in RULES:
        if rule not in categories:
            raise RuntimeError(f"the report {report} has no category {rule}")
        markers[rule] = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in markers:
            raise RuntimeError(f"the report {report} has a marker of an unknown category '{rule}'")
        markers[rule].append(" ".join(value.text or "" for value in item.iter("value")))
    return markers


def read_case(path):
    """Give (expected count, [(layer, box)]) from a case file."""
    expect, shapes = None, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "expect" and len(words) == 2 and words[1].isdigit():
            expect = int(words[1])
        elif words[0] in LAYERS and len(words) == 5:
            shapes.append((words[0], [float(word) for word in words[1:]]))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if expect is None or not shapes:
        raise ValueError(f"{path}: a case needs an 'expect' line and at least one shape")
    return expect, shapes


def draw_case(shapes, gds):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    for name, (x0, y0, x1, y1) in shapes:
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(gds))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--cases")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.gds:
        if not arguments.top:
            parser.error("--gds needs --top")
        markers = run_deck(arguments.gds, arguments.top, out / "recommended.lyrdb", out / "recommended.log")
        failed = False
        for rule, values in markers.items():
            print(f"layout rules: {arguments.top}: {rule}: {len(values)} markers")
            for value in values[:20]:
                print(f"layout rules:   {value}")
            failed |= bool(values)
        print(f"layout rules: {arguments.top}: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    if not arguments.cases:
        parser.error("give --gds or --cases")
    cases = sorted(pathlib.Path(arguments.cases).glob("*.txt"))
    if not cases:
        print(f"layout rules cases: FAIL, no cases in {arguments.cases}")
        return 1
    failed = 0
    for case in cases:
        expect, shapes = read_case(case)
        gds = out / f"{case.stem}.gds"
        draw_case(shapes, gds)
        markers = run_deck(gds, "CASE", out / f"{case.stem}.lyrdb", out / f"{case.stem}.log")
        count = sum(len(values) for values in markers.values())
        good = count == expect
        failed += not good
        print(f"layout rules cases: {case.stem}: {count} markers, {expect} expected: {'pass' if good else 'FAIL'}")
    print(f"layout rules cases: {len(cases) - failed} of {len(cases)} as expected: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
