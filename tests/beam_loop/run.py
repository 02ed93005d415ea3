#!/usr/bin/env python3
# Beam loop unit bench runner

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "beam_loop", "bench")
CASES = os.path.join(ROOT, "tests", "cases", "beam_loop")
RTL = ["rtl/beam/beam_coef.sv", "rtl/beam/beam_trig.sv",
       "rtl/beam/beam_sum.sv", "rtl/beam/beam_interp.sv", "rtl/beam/beam_derot.sv",
       "rtl/beam/beam_slicer.sv", "rtl/beam/beam_error.sv"]
UNITS = ["beam_sum", "beam_interp", "beam_derot", "beam_slicer", "beam_error"]
BAD_CASES = {"bad_update"}


def bench_simulator():
    command = shlex.split(os.environ.get("BENCH_SIMULATOR", ""))
    if not command:
        sys.exit("BEAM LOOP BENCHES FAIL: BENCH_SIMULATOR is not set (make sets it from tools/simulate.mk)")
    return command


def package_for(lanes):
    source = os.path.join(ROOT, "rtl", "common", "dbf_pkg.sv")
    if lanes == 4:
        return source
    folder = os.path.join(BUILD, f"lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {lanes};", text)
    if count != 1:
        sys.exit("cannot set LANES in dbf_pkg.sv")
    target = os.path.join(folder, "dbf_pkg.sv")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def lint(package, lanes):
    failures = 0
    for unit in UNITS:
        command = bench_simulator() + ["--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "-Wno-DECLFILENAME",
                   "--top-module", unit, package] + RTL
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        status = "clean" if result.returncode == 0 else "WARNINGS"
        print(f"lint lanes {lanes} {unit}: {status}", flush=True)
        if result.returncode != 0:
            print(result.stderr)
            failures += 1
    return failures


def build(package, lanes):
    folder = os.path.join(BUILD, f"sim{lanes}")
    os.makedirs(folder, exist_ok=True)
    command = bench_simulator() + ["--binary", "--timing", "-j", "1", "--threads", "1",
               "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-DECLFILENAME",
               "--top-module", "beam_loop_tb", "-Mdir", folder, package] + RTL + \
              ["tests/beam_loop/beam_loop_tb.sv"]
    print(f"build lanes {lanes}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return os.path.join(folder, "Vbeam_loop_tb")


def run_case(binary, case_dir, expect_pass):
    result = subprocess.run([binary, f"+case={case_dir}"], cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("BEAM LOOP", "MISMATCH"))]
    passed = any(line.startswith("BEAM LOOP PASS") for line in lines)
    failed = any(line.startswith("BEAM LOOP FAIL") for line in lines)
    verdict = passed and not failed
    name = os.path.relpath(case_dir, CASES)
    if verdict == expect_pass:
        outcome = "ok" if expect_pass else "ok (failed as it must)"
    else:
        outcome = "UNEXPECTED"
    print(f"  {name}: {lines[-1] if lines else 'no verdict'} -> {outcome}", flush=True)
    return verdict == expect_pass


def main():
    failures = 0
    for lanes in (4, 2, 3):
        case_root = os.path.join(CASES, f"lanes{lanes}")
        if not os.path.isdir(case_root):
            print(f"missing cases for lanes {lanes}")
            failures += 1
            continue
        package = package_for(lanes)
        failures += lint(package, lanes)
        binary = build(package, lanes)
        if binary is None:
            failures += 1
            continue
        for case in sorted(os.listdir(case_root)):
            expect_pass = case not in BAD_CASES
            if not run_case(binary, os.path.join(case_root, case), expect_pass):
                failures += 1
    if failures:
        print(f"BEAM LOOP BENCHES FAIL: {failures} problems")
        sys.exit(1)
    print("BEAM LOOP BENCHES PASS")


if __name__ == "__main__":
    main()
