#!/usr/bin/env python3
# Switching activity of a bench run on the final netlists

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
if not os.environ.get("PDK_ROOT"):
    sys.exit("peak activity: FAIL, PDK_ROOT is not set; make exports it from tools/flow.mk")
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
BENCH_TOP = "dbf_chip_tb"
SCOPE = "dbf_chip_tb/dut"
BEAMS = ("u_beam0", "u_beam1", "u_beam2", "u_beam3")

# The kit's cells, memory and pads, and the stand-in for the bond pads. They come after the bench
# and the design, because their `timescale of 10 ps would otherwise round the bench's clocks.
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    ROOT / "tests" / "netlist" / "bondpad_70x70.sv",
]

# Share of net time that may be unknown inside the window
X_SHARE = 0.001

# The bench prints its window in whole ns. The netlist run stops a little later, so that the
# window's last line is printed, and the activity may cover that much more than the figures say.
STOP_AFTER_NS = 1.0
WINDOW_TOLERANCE_NS = 2.0

# Outputs of dbf_chip whose activity in the window must be the same on RTL and netlist
OUTPUTS = re.compile(r"^(obus_data\[\d\]|obus_valid|obus_clk|spi_miso)$")

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
BENCH_LINE = re.compile(r"^(\d+\.\d) ns |^FIGURE ")


class CheckError(Exception):
    pass


def say(text):
    print(f"peak_activity: {text}", flush=True)


# read the bench and design lists

def design():
    return json.loads((ROOT / "designs" / "dbf_chip.json").read_text())


def bench_files(bench_dir):
    names = [Path(path).name for path in design()["bench"]["files"]]
    return [bench_dir / name for name in names]


def write_list(path, bench_dir, files):
    missing = [str(name) for name in files if not Path(name).is_file()]
    if missing:
        raise CheckError(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    # The kit's memory model reads its pins directly only with FUNCTIONAL, as no cell timing is run.
    lines = ["+define+FUNCTIONAL", f"+incdir+{bench_dir}"] + [str(name) for name in files]
    path.write_text("\n".join(lines) + "\n")


# run the simulator

def simulate(filelist, log, seed, plusargs, environment=None):
    command = shlex.split(os.environ.get("SIMULATOR", ""))
    if not command:
        raise CheckError("SIMULATOR is not set (make sets it from tools/simulate.mk)")
    command += [str(filelist), BENCH_TOP, str(seed), str(log), *plusargs]
    result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **(environment or {})))
    if not log.is_file():
        raise CheckError(f"the simulator wrote no log {log}")
    return result.returncode, log.read_text(errors="replace").splitlines()


def figure(lines, name, log):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1:
        raise CheckError(f"{log} gives FIGURE {name} {len(values)} times, not once")
    return float(values[0])


def bench_lines(lines, until_ns=None):
    kept = []
    for line in lines:
        match = BENCH_LINE.match(line)
        if not match:
            continue
        if until_ns is not None and match.group(1) and float(match.group(1)) > until_ns:
            break
        kept.append(line)
    return kept


# read the SAIF

def read_saif(path):
    if not path.is_file():
        raise CheckError(f"no activity file {path}")
    duration = None
    unit = None
    scopes = {}
    stack = []
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.strip()
        if line.startswith("(DURATION "):
            duration = int(line[len("(DURATION "):-1])
        elif line.startswith("(TIMESCALE "):
            unit = line[len("(TIMESCALE "):-1]
        elif line.startswith("(INSTANCE "):
            stack.append(line[len("(INSTANCE "):])
        elif line == "(NET":
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] is None and (match := NET_LINE.match(line)):
            scope = "/".join(stack[:-1])
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            scopes.setdefault(scope, []).append((name, *(int(value) for value in match.group(2, 3, 4, 5))))
        elif line.startswith("(") and stack and stack[-1] is None:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if unit != "1 ps":
        raise CheckError(f"{path} gives its times in '{unit}', not 1 ps")
    if not duration:
        raise CheckError(f"{path} covers no time")
    return duration, scopes


def write_table(path, rows, duration):
    with path.open("w") as stream:
        stream.write("net\ttoggles_per_ns\tduty\n")
        for name, low, high, unknown, toggles in rows:
            stream.write(f"{name}\t{toggles / (duration / 1000.0):.6g}\t{high / duration:.6g}\n")


def tables(saif, out, window_ns):
    duration, scopes = read_saif(saif)
    if abs(duration / 1000.0 - window_ns) > WINDOW_TOLERANCE_NS:
        raise CheckError(f"{saif} covers {duration / 1000.0:.3f} ns, not the window of {window_ns:.3f} ns")
    wanted = {"dbf_chip": SCOPE} | {beam: f"{SCOPE}/{beam}" for beam in BEAMS}
    summary = {}
    for label, scope in wanted.items():
        rows = scopes.get(scope)
        if not rows:
            raise CheckError(f"{saif} has no net in {scope}")
        unknown = sum(row[3] for row in rows)
        share = unknown / (duration * len(rows))
        nets = sum(1 for row in rows if row[3])
        say(f"{scope}: {len(rows)} nets, {nets} of them unknown for a while, {share:.2e} of net time unknown")
        if share > X_SHARE:
            raise CheckError(f"{scope}: {share:.2%} of net time is unknown, above {X_SHARE:.1%}")
        write_table(out / f"{label}.tsv", rows, duration)
        summary[label] = {"nets": len(rows), "unknown_share": share}
    return duration, summary


def compare_outputs(rtl_saif, netlist_saif):
    outputs = []
    for path in (rtl_saif, netlist_saif):
        _, scopes = read_saif(path)
        outputs.append({row[0]: row[1:] for row in scopes.get(SCOPE, []) if OUTPUTS.match(row[0])})
    rtl, netlist = outputs
    if len(rtl) != 11 or rtl.keys() != netlist.keys():
        raise CheckError(f"the chip's outputs in {rtl_saif} and {netlist_saif} differ: {sorted(rtl)} against {sorted(netlist)}")
    differ = [name for name in sorted(rtl) if rtl[name][1:] != netlist[name][1:]]
    if differ:
        name = differ[0]
        raise CheckError(f"{len(differ)} outputs toggle otherwise on the netlist than on RTL, first {name}: "
                         f"{netlist[name][3]} against {rtl[name][3]} transitions")
    if not rtl["obus_valid"][3]:
        raise CheckError("obus_valid stands still across the window, so no symbol left the chip")
    say(f"the chip's outputs toggle alike on RTL and netlist ({sum(row[3] for row in rtl.values())} transitions)")


# the whole run

def run(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    bench_dir = arguments.bench.resolve()
    clock = design()["clocks"][0]["period_ns"]
    plusargs = [f"+test={arguments.test}", *arguments.plusarg, f"+period_ns={clock}"]
    rtl = [ROOT / path for path in design()["files"]]

    # check the run on RTL and read its window
    say(f"{arguments.test}: RTL run")
    write_list(out / "rtl.f", bench_dir, bench_files(bench_dir) + rtl + KIT_MODELS)
    status, rtl_lines = simulate(out / "rtl.f", out / "rtl.log", arguments.seed, plusargs)
    if status != 0 or not rtl_lines or rtl_lines[-1] != "BENCH PASS":
        raise CheckError(f"the {arguments.test} run fails on RTL (exit {status}), see {out / 'rtl.log'}")
    start = figure(rtl_lines, "power_from_ns", out / "rtl.log")
    end = figure(rtl_lines, "power_to_ns", out / "rtl.log")
    if end <= start:
        raise CheckError(f"the {arguments.test} run's window {start:g} to {end:g} ns is empty")
    say(f"{arguments.test}: BENCH PASS on RTL, window {start:g} to {end:g} ns")

    def window(saif):
        saif.unlink(missing_ok=True)
        return {"SIM_ACTIVITY": str(saif.resolve()), "SIM_ACTIVITY_SCOPE": SCOPE.replace("/", "."),
                "SIM_ACTIVITY_FROM_NS": f"{start:g}", "SIM_STOP_NS": f"{end + STOP_AFTER_NS:g}"}

    # take the outputs' activity of the RTL across the window
    status, _ = simulate(out / "rtl.f", out / "rtl_window.log", arguments.seed, plusargs, window(out / "rtl.saif"))
    if status != 0:
        raise CheckError(f"the RTL run did not reach {end:g} ns with its activity, see {out / 'rtl_window.log'}")

    # take the activity of the final netlists across the window
    say(f"{arguments.test}: netlist run with {arguments.chip} and {arguments.beam}")
    write_list(out / "netlist.f", bench_dir, bench_files(bench_dir) + [arguments.chip, arguments.beam] + KIT_MODELS)
    saif = out / "activity.saif"
    status, netlist_lines = simulate(out / "netlist.f", out / "netlist.log", arguments.seed, plusargs, window(saif))
    if status != 0:
        raise CheckError(f"the netlist run did not reach {end:g} ns (exit {status}), see {out / 'netlist.log'}")
    errors = [line for line in netlist_lines if "ERROR" in line]
    if errors:
        raise CheckError(f"the netlist run reports '{errors[0]}', see {out / 'netlist.log'}")

    # The netlist run must print what the RTL run printed up to the stop.
    expected = bench_lines(rtl_lines, end)
    seen = bench_lines(netlist_lines)
    if seen != expected:
        first = next((index for index, pair in enumerate(zip(seen, expected)) if pair[0] != pair[1]), min(len(seen), len(expected)))
        raise CheckError(f"the netlist run departs from the RTL run at its line {first + 1}: "
                         f"'{seen[first] if first < len(seen) else 'nothing'}' against '{expected[first] if first < len(expected) else 'nothing'}'")
    say(f"{arguments.test}: the netlist run printed the RTL run's {len(seen)} lines up to {end:g} ns")

    # The chip's outputs must toggle alike on RTL and netlist across the window.
    compare_outputs(out / "rtl.saif", saif)

    # write one activity table for each level's scope
    duration, summary = tables(saif, out, end - start)
    (out / "window.json").write_text(json.dumps({
        "test": arguments.test, "from_ns": start, "to_ns": end, "seed": arguments.seed,
        "chip_netlist": str(arguments.chip), "beam_netlist": str(arguments.beam), "scopes": summary}, indent=2) + "\n")
    say(f"{arguments.test}: activity of {duration / 1000.0:g} ns in {out}")


def main():
    parser = argparse.ArgumentParser(description="Runs a bench run on RTL and on the final netlists, and writes the activity of its window.")
    sub = parser.add_subparsers(dest="command", required=True)
    full = sub.add_parser("run", help="RTL run, netlist run and activity tables")
    full.add_argument("test", help="bench run, such as peak or workload")
    full.add_argument("--chip", type=Path, required=True, help="final netlist of dbf_chip")
    full.add_argument("--beam", type=Path, required=True, help="final netlist of dbf_beam")
    full.add_argument("--bench", type=Path, default=ROOT / "tb", help="folder of the testbench")
    full.add_argument("--out", type=Path, required=True)
    full.add_argument("--seed", type=int, default=1)
    full.add_argument("--plusarg", action="append", default=[], help="another plusarg of the bench, such as +bus_period_ns=20")
    table = sub.add_parser("table", help="activity tables from a SAIF alone")
    table.add_argument("saif", type=Path)
    table.add_argument("--window-ns", type=float, required=True)
    table.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "run":
            run(arguments)
        else:
            arguments.out.mkdir(parents=True, exist_ok=True)
            tables(arguments.saif, arguments.out, arguments.window_ns)
    except CheckError as error:
        print(f"ACTIVITY FAIL: {error}")
        return 1
    print("ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
