#!/usr/bin/env python3
"""Netlist simulations of dbf_chip."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import scan_chains

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "netlist_sims"
CASES = ROOT / "tests" / "cases" / "netlist"
BENCH = ROOT / "tests" / "netlist"
if not os.environ.get("PDK_ROOT"):
    sys.exit("netlist sims: FAIL, PDK_ROOT is not set; make exports it from tools/flow.mk")
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

# kit models: cells, the sample memory and the pads
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
]

# The kit has no model of the bond pads that the pad ring places.
KIT_MODELS.append(BENCH / "bondpad_70x70.sv")


def log(message):
    print(message, flush=True)


class Runner:
    def __init__(self, name, arguments):
        self.name = name
        self.seed = arguments.seed
        self.work = arguments.out / name
        self.failures = []
        self.simulator = shlex.split(os.environ.get("SIMULATOR", ""))
        if not self.simulator:
            self.fail("SIMULATOR is not set (make sets it from tools/simulate.mk)")
        if self.work.exists():
            shutil.rmtree(self.work)
        self.work.mkdir(parents=True)

    def fail(self, message):
        log(f"  FAIL: {message}")
        self.failures.append(message)

    def require(self, paths):
        """Every input must exist; a missing one fails the run."""
        missing = [path for path in paths if not Path(path).is_file()]
        for path in missing:
            self.fail(f"missing input {path}")
        return not missing and not self.failures

    def simulate(self, run, files, top, plusargs=()):
        """Run one bench; returns (exit status, last verdict line, log path)."""
        # The kit's SRAM model reads its pins directly only with FUNCTIONAL, as no cell timing is run.
        filelist = self.work / f"{run}.f"
        filelist.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in files))
        log_path = self.work / f"{run}.log"
        status = subprocess.run(self.simulator + [str(filelist), top, str(self.seed), str(log_path), *plusargs],
                                cwd=ROOT).returncode
        verdict = ""
        if log_path.is_file():
            for line in log_path.read_text(errors="replace").splitlines():
                if " CHECK PASS" in line or " CHECK FAIL" in line:
                    verdict = line.strip()
        return status, verdict, log_path

    def expect_pass(self, run, files, top, plusargs=(), results=None):
        log(f"{self.name}: {run}")
        start = time.monotonic()
        status, verdict, log_path = self.simulate(run, files, top, plusargs)
        show_lines(log_path, results)
        if status == 0 and verdict.endswith("CHECK PASS"):
            log(f"  pass ({time.monotonic() - start:.0f} s)")
        else:
            self.fail(f"{run} (exit {status}, '{verdict or 'no verdict'}'), see {log_path}")
            show_errors(log_path)

    def expect_fail(self, run, files, top, plusargs=(), results=None):
        log(f"{self.name}: {run}, must fail")
        start = time.monotonic()
        status, verdict, log_path = self.simulate(run, files, top, plusargs)
        show_lines(log_path, results)
        if status != 0 and verdict.endswith("CHECK FAIL"):
            log(f"  fails as it must ({time.monotonic() - start:.0f} s)")
            show_errors(log_path, 3)
        else:
            self.fail(f"{run} was not caught (exit {status}, '{verdict or 'no verdict'}'), see {log_path}")

    def finish(self):
        word = self.name.upper()
        if self.failures:
            log(f"NETLIST {word} FAIL ({len(self.failures)} failed)")
            return 1
        log(f"NETLIST {word} PASS")
        return 0


def show_lines(log_path, patterns):
    """Print the last line of a run's log that matches each pattern."""
    if not patterns or not log_path.is_file():
        return
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines()]
    for pattern in patterns:
        found = [line for line in lines if re.search(pattern, line)]
        if found:
            log(f"    {found[-1]}")


def show_errors(log_path, limit=10):
    if not log_path.is_file():
        return
    shown = 0
    for line in log_path.read_text(errors="replace").splitlines():
        if re.search(r"\berror\b", line, re.IGNORECASE):
            log(f"    {line.strip()}")
            shown += 1
            if shown == limit:
                break


def read_table(path):
    """Rows of integers, with # comments."""
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            rows.append([int(field) for field in line.split()])
    return rows


def rtl_files(rtl_root):
    design = json.loads((ROOT / "designs" / "dbf_chip.json").read_text())
    return [rtl_root / path for path in design["files"]]


def netlist_sets(runner, arguments):
    """Pair each label with its netlists, and print when each file was written."""
    sets = []
    for label, chip, beam in arguments.netlists:
        for level, path in (("dbf_chip", chip), ("dbf_beam", beam)):
            if path.is_file():
                written = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
                log(f"{runner.name}: {label} {level} {path} (written {written})")
        sets.append((label, [chip, beam]))
    if not sets:
        runner.fail("no netlists given")
    return sets


def reset(arguments):
    runner = Runner("reset", arguments)
    bench = [BENCH / "spi_host.sv", BENCH / "reset_tb.sv"]
    sets = netlist_sets(runner, arguments)
    netlists = [path for _, files in sets for path in files]
    if not runner.require(netlists + KIT_MODELS + [CASES / "framer_divider_no_reset.patch"]):
        return runner.finish()
    results = [r"ns ID reads", r"ns symbols \d", r"checks of the control outputs"]
    identity = [f"+id={arguments.id}"]

    # RTL, then each set of netlists
    runner.expect_pass("rtl", rtl_files(arguments.rtl) + KIT_MODELS + bench, "reset_tb", identity, results)
    for label, files in sets:
        runner.expect_pass(label, files + KIT_MODELS + bench, "reset_tb", identity, results)

    # A divider without reset must leave obus_clk unknown.
    copy = runner.work / "no_reset"
    shutil.copytree(arguments.rtl / "rtl", copy / "rtl")
    patch = CASES / "framer_divider_no_reset.patch"
    if subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch)]).returncode != 0:
        runner.fail(f"{patch.name} does not apply")
    else:
        runner.expect_fail("rtl_no_reset", rtl_files(copy) + KIT_MODELS + bench, "reset_tb", identity)
    return runner.finish()


def plant(beam, macro, bit, value):
    """Plusargs of a stuck DOUT bit; a beam below 0 plants nothing."""
    if beam < 0:
        return []
    return [f"+fault_beam={beam}", f"+fault_macro={macro}", f"+fault_bit={bit}", f"+fault_value={value}"]


def bist(arguments):
    runner = Runner("bist", arguments)
    bench = [BENCH / "spi_host.sv", BENCH / "bist_tb.sv"]
    faults_file = CASES / "memory_faults.txt"
    bad_file = CASES / "memory_faults_bad.txt"
    sets = netlist_sets(runner, arguments)
    netlists = [path for _, files in sets for path in files]
    if not runner.require(netlists + KIT_MODELS + bench + [faults_file, bad_file]):
        return runner.finish()
    faults = read_table(faults_file)
    bad_cases = read_table(bad_file)
    results = [r"^\S+ ns BIST_CONTROL \w{4}$", r"^\S+ ns BIST_PASS \w{4} BIST_FAIL"]
    identity = [f"+id={arguments.id}"]

    for label, netlist_files in sets:
        files = netlist_files + KIT_MODELS + bench

        # good memories
        runner.expect_pass(f"{label}_good", files, "bist_tb", identity, results)

        # each planted fault must fail exactly its macro, in BIST_FAIL bit 4 * beam + macro
        for beam, macro, bit, value in faults:
            expected = 1 << (4 * beam + macro)
            runner.expect_pass(f"{label}_beam{beam}_macro{macro}_bit{bit}_stuck{value}", files, "bist_tb",
                               identity + plant(beam, macro, bit, value) + [f"+expect_fail={expected:04x}"],
                               results=results)

        # Each bad case expects another outcome than its fault gives, so it must fail the bench.
        for beam, macro, bit, value, expected_macro in bad_cases:
            expected = 0 if expected_macro < 0 else 1 << expected_macro
            planted = f"beam{beam}_macro{macro}_bit{bit}_stuck{value}" if beam >= 0 else "no_fault"
            runner.expect_fail(f"{label}_{planted}_expect{expected:04x}", files, "bist_tb",
                               identity + plant(beam, macro, bit, value) + [f"+expect_fail={expected:04x}"],
                               results=results)
    return runner.finish()


def scan(arguments):
    runner = Runner("scan", arguments)
    bench = [BENCH / "scan_tb.sv"]
    edits = {"cut": CASES / "scan_cut.txt", "bypass": CASES / "scan_bypass.txt"}
    sets = netlist_sets(runner, arguments)
    netlists = [path for _, files in sets for path in files]
    if not runner.require(netlists + KIT_MODELS + bench + list(edits.values())):
        return runner.finish()
    results = [rf"^chain {number}:" for number in range(scan_chains.CHAINS)]

    for label, (chip, beam) in sets:

        # chains traced through the netlists, pad to pad
        log(f"scan: {label}: tracing the chains")
        try:
            chains = scan_chains.trace(chip, beam)
        except SystemExit as error:
            runner.fail(f"{label}: cannot trace the chains: {error}")
            continue
        for number, chain in chains.items():
            polarity = ", inverted" if chain.inverted else ""
            log(f"  chain {number}: {chain.length} cells on {chain.clock}{polarity}")
        plusargs = [f"+length{number}={chain.length}" for number, chain in chains.items()]
        plusargs += [f"+inverted{number}={int(chain.inverted)}" for number, chain in chains.items()]

        # shift every chain
        runner.expect_pass(f"{label}_chains", [chip, beam] + KIT_MODELS + bench, "scan_tb", plusargs,
                           results=results)

        # An open scan input and a skipped cell must each be refused by the trace and by the shift.
        for name, path in edits.items():
            number, position = read_table(path)[0]
            broken = runner.work / f"{label}_dbf_chip_{name}.v"
            edit = scan_chains.cut if name == "cut" else scan_chains.bypass
            try:
                change = edit(chip, beam, broken, number, position)
            except SystemExit as error:
                runner.fail(f"{label}: cannot {name} chain {number}: {error}")
                continue
            log(f"scan: {label}: {name} chain {number} at cell {position}: {change}")
            try:
                scan_chains.trace(broken, beam)
            except SystemExit as error:
                log(f"  trace refuses it as it must: {error}")
            else:
                runner.fail(f"{label}: the trace accepts chain {number} with its {name}")
            runner.expect_fail(f"{label}_chain{number}_{name}", [broken, beam] + KIT_MODELS + bench,
                               "scan_tb", plusargs, results=results)
    return runner.finish()


COUNTER_CELL = re.compile(r"\\u_core\.u_fifo\.drop_binary\[(\d+)\]")


def counter_load(chip, beam, offset=0):
    """Plusargs that place the drop counter's bits in their chain for a scan load, moved by an offset."""
    chains = scan_chains.trace(chip, beam)
    found = {}
    for number, chain in chains.items():
        for cell, (position, inverted) in zip(chain.top_cells, chain.places):
            match = COUNTER_CELL.match(cell.name)
            if match:
                found.setdefault(int(match.group(1)), []).append((number, position, inverted))
    if sorted(found) != list(range(16)) or any(len(places) != 1 for places in found.values()):
        raise SystemExit(f"found drop count flops {sorted(found)} on the chains, expected bits 0 to 15 once each")
    numbers = {places[0][0] for places in found.values()}
    if len(numbers) != 1:
        raise SystemExit(f"the drop count lies on chains {sorted(numbers)}, the load needs one")
    number = numbers.pop()
    chain = chains[number]
    plusargs = [f"+load_chain={number}", f"+load_length={chain.length}", f"+load_inverted={int(chain.inverted)}"]
    for bit, ((_, position, inverted),) in sorted(found.items()):
        plusargs += [f"+bit{bit}_position={position + offset}", f"+bit{bit}_inverted={int(inverted)}"]
    places = " ".join(str(found[bit][0][1] + offset) for bit in range(15, -1, -1))
    return plusargs, f"chain {number} of {chain.length} cells, bits 15 to 0 at {places}"


def bench_errors(log_path):
    return [line for line in log_path.read_text(errors="replace").splitlines()
            if re.search(r"\berror\b", line, re.IGNORECASE) and " ns " in line]


def drops(arguments):
    runner = Runner("drops", arguments)
    bench = [BENCH / "spi_host.sv", BENCH / "drops_tb.sv"]
    offset_file = CASES / "drop_load_offset.txt"
    sets = netlist_sets(runner, arguments)
    wrapping = [(label, [Path(chip), Path(beam)]) for label, chip, beam in arguments.revision1]
    netlists = [path for _, files in sets + wrapping for path in files]
    if not runner.require(netlists + KIT_MODELS + bench + [offset_file]):
        return runner.finish()
    offset = read_table(offset_file)[0][0]
    results = [r"ns ID reads", r"DROP_COUNT \w{4} \(\d+\) after 300 words", r"after 1,000 fast words",
               r"DROP_COUNT \w{4} \(\d+\) across bit 15", r"from fffc", r"at 65,500 words",
               r"after 1,000 more words", r"after 200 fast words", r"20 words after the bus reset",
               r"from ffff", r"after the chip reset", r"errors$"]

    def load_plusargs(label, chip, beam, offset=0):
        log(f"drops: {label}: tracing the chains")
        try:
            plusargs, places = counter_load(chip, beam, offset)
        except SystemExit as error:
            runner.fail(f"{label}: cannot place the drop count: {error}")
            return None
        log(f"  drop count on {places}")
        return plusargs

    # counting and saturation on each set
    for label, (chip, beam) in sets:
        files = [chip, beam] + KIT_MODELS + bench
        identity = [f"+id={arguments.id}"]
        plusargs = load_plusargs(label, chip, beam)
        if plusargs is not None:
            runner.expect_pass(label, files, "drops_tb", identity + plusargs, results)

        # the whole count, without a scan load
        if arguments.full:
            runner.expect_pass(f"{label}_full", files, "drops_tb", identity + ["+full_count"], results)

        # A load that misses the counter must be caught at the load itself.
        plusargs = load_plusargs(f"{label}, load offset {offset}", chip, beam, offset)
        if plusargs is not None:
            run = f"{label}_load_offset{offset}"
            runner.expect_fail(run, files, "drops_tb", identity + plusargs, results)
            errors = bench_errors(runner.work / f"{run}.log")
            if not errors or "the scan load found" not in errors[0]:
                runner.fail(f"{run} did not fail first at the load: {errors[:1]}")

    # A revision 1 counter wraps, so the run must fail on its saturation reads alone.
    for label, (chip, beam) in wrapping:
        log(f"drops: {label} is revision 1 (ID db14)")
        plusargs = load_plusargs(label, chip, beam)
        if plusargs is not None:
            run = f"{label}_wraps"
            runner.expect_fail(run, [chip, beam] + KIT_MODELS + bench, "drops_tb", ["+id=db14"] + plusargs, results)
            errors = bench_errors(runner.work / f"{run}.log")
            others = [line for line in errors if "expected 0xffff" not in line]
            if not errors or others:
                runner.fail(f"{run} failed on other checks than the saturation: {others[:3]}")
            else:
                log(f"  all {len(errors)} errors are saturation reads")
    return runner.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["reset", "bist", "scan", "drops"])
    parser.add_argument("--netlists", nargs=3, action="append", default=[], metavar=("LABEL", "CHIP", "BEAM"),
                        help="a name and the dbf_chip and dbf_beam netlists, once for each set")
    parser.add_argument("--id", default="db34", help="ID register value that the benches expect (default %(default)s)")
    parser.add_argument("--rtl", type=Path, default=ROOT, help="folder that holds the rtl/ of the reset run")
    parser.add_argument("--revision1", nargs=3, action="append", default=[], metavar=("LABEL", "CHIP", "BEAM"),
                        help="drops: revision 1 netlists, on which the saturation reads must fail")
    parser.add_argument("--full", action="store_true", help="drops: also count to 0xFFFF by drops alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=BUILD, help="folder for logs and copies (default %(default)s)")
    arguments = parser.parse_args()
    arguments.netlists = [(label, Path(chip).absolute(), Path(beam).absolute())
                          for label, chip, beam in arguments.netlists]
    arguments.revision1 = [(label, Path(chip).absolute(), Path(beam).absolute())
                           for label, chip, beam in arguments.revision1]
    arguments.out = arguments.out.absolute()
    arguments.rtl = arguments.rtl.absolute()
    return {"reset": reset, "bist": bist, "scan": scan, "drops": drops}[arguments.check](arguments)


if __name__ == "__main__":
    sys.exit(main())
