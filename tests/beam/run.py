#!/usr/bin/env python3
# Beam partition bench runner

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "beam_lanes", "bench")
CASES = ["random", "tracking", "bist", "reset", "defaults", "queue"]
BAD_CASES = ["bad_symbol"]
LANE_COUNTS = [4, 3, 2]


def bench_simulator():
    command = shlex.split(os.environ.get("BENCH_SIMULATOR", ""))
    if not command:
        sys.exit("BEAM BENCH FAIL: BENCH_SIMULATOR is not set (make sets it from tools/simulate.mk)")
    return command


def kit_models():
    if not os.environ.get("PDK_ROOT"):
        sys.exit("BEAM BENCH FAIL: PDK_ROOT is not set; make exports it from tools/flow.mk")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        sys.exit(f"BEAM BENCH FAIL: kit models not found: {missing}")
    return models


def sources():
    with open(os.path.join(ROOT, "tests", "beam", "beam_bench.f")) as handle:
        return [line.strip() for line in handle if line.strip()]


def package_for(lanes):
    with open(os.path.join(ROOT, "rtl", "common", "dbf_pkg.sv")) as handle:
        text = handle.read()
    text, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {lanes};", text)
    if count != 1:
        sys.exit("BEAM BENCH FAIL: cannot set LANES in dbf_pkg.sv")
    folder = os.path.join(BUILD, f"lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "dbf_pkg.sv")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def lint(package, lanes, models):
    design = [path for path in sources() if path.startswith("rtl/") and not path.endswith("dbf_pkg.sv")]
    command = bench_simulator() + ["--lint-only", "-Wall", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", "dbf_beam", package] + design + models
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    # The kit's models and the package's top-level constants are outside this check.
    ours = re.findall(r"^%(?:Warning|Error)[^:]*: (rtl/\S+)", result.stderr, re.MULTILINE)
    errors = [line for line in result.stderr.splitlines()
              if line.startswith("%Error") and "Exiting due to" not in line]
    good = not ours and not errors
    print(f"lint lanes {lanes}: {'clean' if good else 'WARNINGS OR ERRORS'}", flush=True)
    for line in ours + errors:
        print(f"  {line}")
    return good


def build(package, lanes, models):
    folder = os.path.join(BUILD, f"lanes{lanes}", "sim")
    # The queue checker looks inside the beam, which sign-off's bench may not, so only this runner binds it.
    files = [path for path in sources() if not path.endswith("dbf_pkg.sv")] + ["tests/beam/error_queue_checks.sv"]
    command = bench_simulator() + ["--binary", "--timing", "--assert", "-j", "1", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "dbf_beam_tb",
               "-Mdir", folder, "-o", "dbf_beam_tb", package] + files + models
    print(f"build lanes {lanes}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return os.path.join(folder, "dbf_beam_tb")


def run_case(binary, name, expect_pass):
    result = subprocess.run([binary, f"+case={name}"], cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any("FAIL" in line for line in lines)
    if passed == expect_pass:
        outcome = "ok" if expect_pass else "ok (failed as it must)"
    else:
        outcome = "UNEXPECTED"
    print(f"  {name}: {lines[-1] if lines else 'no verdict'} -> {outcome}", flush=True)
    if passed != expect_pass:
        print("\n".join(result.stdout.splitlines()[-15:]))
    return passed == expect_pass


def cases_current():
    with tempfile.TemporaryDirectory() as folder:
        generator = os.path.join(ROOT, "tests", "beam", "gen_beam_cases.py")
        subprocess.run([sys.executable, generator, "--out", folder], check=True, capture_output=True)
        stale = []
        for name in CASES + BAD_CASES:
            for file_name in sorted(os.listdir(os.path.join(folder, name))):
                with open(os.path.join(folder, name, file_name)) as handle:
                    fresh = handle.read()
                committed_path = os.path.join(ROOT, "tests", "cases", "beam", name, file_name)
                committed = open(committed_path).read() if os.path.isfile(committed_path) else None
                if fresh != committed:
                    stale.append(f"{name}/{file_name}")
    print(f"cases match the generator and models: {'yes' if not stale else 'NO'}", flush=True)
    for path in stale:
        print(f"  stale: {path}")
    return not stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=LANE_COUNTS)
    arguments = parser.parse_args()
    models = kit_models()
    good = cases_current()
    for lanes in arguments.lanes:
        package = package_for(lanes)
        good &= lint(package, lanes, models)
        binary = build(package, lanes, models)
        if binary is None:
            print(f"build lanes {lanes} failed", flush=True)
            good = False
            continue
        for name in CASES:
            good &= run_case(binary, name, True)
        for name in BAD_CASES:
            good &= run_case(binary, name, False)
    print("BEAM BENCH PASS" if good else "BEAM BENCH FAIL", flush=True)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
