#!/usr/bin/env python3
# Beam bench against mutant edits

import argparse
import glob
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import run as bench  # noqa: E402

ROOT = bench.ROOT
CASES = os.path.join(ROOT, "tests", "cases", "mutants")
BUILD = os.path.join(ROOT, "build", "beam_lanes", "mutants")
LANES = 4
SOURCES = bench.sources


def header(path, key):
    prefix = f"# {key}: "
    with open(path) as handle:
        return [line[len(prefix):].strip() for line in handle if line.startswith(prefix)]


def mutated_copy(case, folder):
    """Copy the RTL below folder and apply the case's edit to its file; return the file list."""
    target = header(case, "file")
    if len(target) != 1:
        sys.exit(f"BENCH MUTANTS FAIL: {case} names no single file")
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    with open(os.path.join(copy, os.path.relpath(target[0], "rtl")), "w") as handle:
        subprocess.run(["sed", "-f", case, target[0]], cwd=ROOT, stdout=handle, check=True)
    if subprocess.run(["cmp", "-s", target[0], os.path.join(copy, os.path.relpath(target[0], "rtl"))],
                      cwd=ROOT).returncode == 0:
        sys.exit(f"BENCH MUTANTS FAIL: {case} leaves {target[0]} unchanged")
    return [os.path.join(copy, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
            for path in SOURCES()]


def run_case(binary, name):
    result = subprocess.run([binary, f"+case={name}"], cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any("FAIL" in line for line in verdicts) \
        and result.returncode == 0 and "%Error" not in result.stdout + result.stderr
    first = next((line for line in lines + result.stderr.splitlines()
                  if "BENCH ERROR" in line or "%Error" in line), "no error line")
    return passed, first


def check(case, models, out):
    name = os.path.splitext(os.path.basename(case))[0]
    runs = header(case, "bench")
    if not runs:
        return None

    # A misspelt case would fail the run and count as a catch
    for run_name in runs:
        if not os.path.isfile(os.path.join(ROOT, "tests", "cases", "beam", run_name, "counts.hex")):
            print(f"{name}: names the bench case {run_name}, which does not exist", flush=True)
            return False
    folder = os.path.join(out, name)
    files = mutated_copy(case, folder)
    package = [path for path in files if path.endswith("dbf_pkg.sv")][0]

    # build the bench on the edited copy
    bench.BUILD = folder
    bench.sources = lambda: files
    binary = bench.build(package, LANES, models)
    if binary is None:
        print(f"{name}: build FAILED", flush=True)
        return False
    caught = False
    for run_name in runs:
        passed, first = run_case(binary, run_name)
        print(f"  {name} +case={run_name}: {'passed' if passed else 'failed: ' + first}", flush=True)
        caught |= not passed
    print(f"{name}: {'caught' if caught else 'NOT CAUGHT'}", flush=True)
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="edits to check, default every case with a bench: line")
    parser.add_argument("--out", default=BUILD, help="build folder")
    arguments = parser.parse_args()
    models = bench.kit_models()
    cases = arguments.cases or sorted(glob.glob(os.path.join(CASES, "*.sed")))
    good = True
    checked = 0
    for case in cases:
        outcome = check(os.path.abspath(case), models, os.path.abspath(arguments.out))
        if outcome is None:
            if arguments.cases:
                print(f"{os.path.basename(case)}: no bench: line, so no bench run is named to catch it", flush=True)
                good = False
            continue
        checked += 1
        good &= outcome
    if checked == 0:
        good = False
    print(f"{checked} edits checked", flush=True)
    print("BENCH MUTANTS PASS" if good else "BENCH MUTANTS FAIL", flush=True)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
