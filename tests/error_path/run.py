#!/usr/bin/env python3
# Error path latency check

import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "beam_loop", "error_path")
BAD_PATCH = os.path.join(ROOT, "tests", "cases", "error_path", "late_update.patch")
LIMIT = 16
RUNS = [
    "+mu=0000", "+mu=2000", "+mu=4000", "+mu=7fff", "+mu=8000", "+mu=a000", "+mu=e000", "+mu=ffff",
    "+timing=1 +mu=0000 +seed=3", "+timing=1 +mu=8000 +seed=5", "+timing=1 +mu=c000 +seed=9",
]


def bench_simulator():
    command = shlex.split(os.environ.get("BENCH_SIMULATOR", ""))
    if not command:
        sys.exit("ERROR PATH FAIL: BENCH_SIMULATOR is not set (make sets it from tools/simulate.mk)")
    return command


def kit_models():
    if not os.environ.get("PDK_ROOT"):
        sys.exit("ERROR PATH FAIL: PDK_ROOT is not set; make exports it from tools/flow.mk")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        sys.exit(f"ERROR PATH FAIL: kit models missing: {missing}")
    return models


def beam_files():
    with open(os.path.join(ROOT, "designs", "dbf_beam.json")) as handle:
        return json.load(handle)["files"]


def prepare_sources(name, lanes, patch=None):
    """Copy the beam RTL into the build folder, set LANES and apply a patch if one is given."""
    source = os.path.join(BUILD, name, "src")
    if os.path.isdir(source):
        shutil.rmtree(source)
    files = []
    for path in beam_files():
        target = os.path.join(source, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), target)
        files.append(target)
    package = os.path.join(source, "rtl", "common", "dbf_pkg.sv")
    with open(package) as handle:
        text = handle.read()
    text, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {lanes};", text)
    if count != 1:
        sys.exit("ERROR PATH FAIL: cannot set LANES in dbf_pkg.sv")
    with open(package, "w") as handle:
        handle.write(text)
    if patch is not None:
        result = subprocess.run(["patch", "-p1", "-d", source, "-i", patch], capture_output=True, text=True)
        print(f"apply {os.path.relpath(patch, ROOT)}: {result.stdout.strip()}", flush=True)
        if result.returncode != 0:
            sys.exit(f"ERROR PATH FAIL: patch does not apply: {result.stderr}")
    return files


def build(name, files):
    folder = os.path.join(BUILD, name, "obj")
    os.makedirs(folder, exist_ok=True)
    command = bench_simulator() + ["--binary", "--timing", "-j", "1", "--threads", "1", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "error_path_tb",
               "-Mdir", folder] + files + [os.path.join(ROOT, "tests", "error_path", "error_path_tb.sv")] + \
              kit_models()
    print(f"build {name}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit(f"ERROR PATH FAIL: {name} does not build")
    return os.path.join(folder, "Verror_path_tb")


def simulate(binary, arguments):
    result = subprocess.run([binary] + arguments.split(), cwd=ROOT, capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.startswith(("mu ", "ERROR"))]
    figure = None
    passed = False
    for line in result.stdout.splitlines():
        match = re.match(r"FIGURE error_path_cycles (\d+)", line)
        if match:
            figure = int(match.group(1))
        if line.startswith("ERROR PATH PASS"):
            passed = True
    for line in summary:
        print(f"  {line}", flush=True)
    return passed, figure


def main():
    failures = 0
    worst = 0
    for lanes in (4, 3, 2):
        name = f"lanes{lanes}"
        binary = build(name, prepare_sources(name, lanes))
        runs = RUNS if lanes == 4 else RUNS[:1] + RUNS[-1:]
        for arguments in runs:
            passed, figure = simulate(binary, arguments)
            if not passed or figure is None:
                failures += 1
            else:
                worst = max(worst, figure)

    binary = build("late_update", prepare_sources("late_update", 4, BAD_PATCH))
    passed, figure = simulate(binary, RUNS[0])
    if passed or figure is None or figure <= LIMIT:
        print("  the late variant was not caught", flush=True)
        failures += 1
    else:
        print(f"  late variant caught at {figure} cycles, as it must be", flush=True)

    print(f"FIGURE error_path_cycles {worst}")
    if failures:
        print(f"ERROR PATH FAIL: {failures} problems")
        sys.exit(1)
    print(f"ERROR PATH PASS: {worst} cycles from y(m) leaving the combiner to the lane input register "
          f"(limit {LIMIT})")


if __name__ == "__main__":
    main()
