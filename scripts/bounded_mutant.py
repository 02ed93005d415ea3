#!/usr/bin/env python3
"""Bounded proof of a mutant edit"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

EQUAL, DIFFERENT, NO_ANSWER, FAILED = 0, 1, 2, 4
CLOCK = "clk_core"
RESET = "rst_n"
RESET_CYCLES = 2
CLOCK_GATE = "sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe"}
COPIES = ("gold", "gate")
NAME = ""


def say(message):
    print(f"bounded mutant: {NAME}: {message}", flush=True)


def stop(code, message):
    say(message)
    sys.exit(code)


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            stop(FAILED, f"FAIL, {command[0]} is not installed")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # End the solver that sby started as well, which would otherwise run on.
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            stop(NO_ANSWER, f"NO ANSWER, no result in {timeout} s, see {log}")


def header(case, key):
    prefix = f"# {key}: "
    return [line[len(prefix):].strip() for line in case.read_text().splitlines() if line.startswith(prefix)]


def nets_of(expression):
    return re.findall(r"\b[A-Za-z_]\w*(?:\.\w+)+", expression)


def wire(copy, net):
    return f"{copy}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"


def in_copy(copy, expression):
    return re.sub(r"\b[A-Za-z_]\w*(?:\.\w+)+", lambda match: wire(copy, match.group(0)), expression)


def elaborate(top, rtl, edited_rtl, library, watched):
    """Yosys commands that elaborate the RTL as gold and the edited copy as gate."""
    lines = []
    for copy, files in zip(COPIES, (rtl, edited_rtl)):
        lines += [
            f"read_liberty -lib {library}",
            f"read_slang {' '.join(str(path) for path in files)} --top {top}",
            f"hierarchy -top {top}",
            "proc",
            "flatten",
            "chformal -remove",
            "opt_dff -nodffe -nosdff",
            "opt_clean",
        ]
        if watched:
            lines.append("expose " + " ".join(f"w:{net}" for net in watched))
        lines += [f"rename {top} {copy}", f"design -stash {copy}"]
    lines += [f"design -copy-from {copy} -as {copy} {copy}" for copy in COPIES]
    lines.append("write_json pair.json")
    return "\n".join(lines) + "\n"


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


def ungate(module, copy):
    """Give each flop behind a clock gate the gate's clock and enable, and check what is left."""
    # The kit's gate latches its enable while the clock is low, so a flop behind it takes D at an
    # edge exactly when the enable was high in the cycle before. The check runs on one clock, so the
    # gate becomes that enable.
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # collect the clock gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            if pins["SCE"] != ["0"]:
                stop(FAILED, f"FAIL, scan enable of {copy}.{name} is not held at 0")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
            del cells[name]

    # move the flops onto the clock with an enable
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] not in FLOPS or pins["CLK"][0] not in gates:
            if any(bit in gates for bits in pins.values() for bit in bits):
                stop(FAILED, f"FAIL, {copy}.{name} reads a gated clock")
            continue
        if parameter(cell, "CLK_POLARITY") != 1:
            stop(FAILED, f"FAIL, {copy}.{name} takes the falling edge of a gated clock")
        clock, enable = gates[pins["CLK"][0]]
        pins["CLK"] = [clock]
        if cell["type"].endswith("e"):
            if parameter(cell, "EN_POLARITY") != 1:
                stop(FAILED, f"FAIL, {copy}.{name} has a low enable behind a clock gate")
            cells[f"{name}$gate"] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["EN"], "B": [enable], "Y": [next_bit]},
            }
            pins["EN"] = [next_bit]
            next_bit += 1
        else:
            cell["type"] += "e"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]

    # require one clock and a reset on every flop, or the start state below is not safe
    clocks = {cell["connections"]["CLK"][0] for cell in cells.values() if cell["type"] in FLOPS}
    storage = sorted({cell["type"] for cell in cells.values()
                      if cell["type"] not in FLOPS and re.search(r"(dff|latch|\$ff$|\$mem)", cell["type"])})
    unreset = [name for name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")]
    if len(clocks) != 1 or storage:
        stop(FAILED, f"FAIL, {copy} has {len(clocks)} clocks and other storage {storage}")
    if unreset:
        stop(FAILED, f"FAIL, {copy} has flops without a reset, such as {unreset[0]}")
    return len(gates)


def wrapper(design, compared, when, reach):
    """Top that feeds both copies the same inputs, holds the reset at first and compares them."""
    ports = design["modules"]["gold"]["ports"]
    inputs = [(port, len(ports[port]["bits"])) for port in ports if ports[port]["direction"] == "input"]
    outputs = [(port, len(ports[port]["bits"])) for port in ports if ports[port]["direction"] == "output"]
    names = [port for port, _ in outputs]
    if any(net not in names for net in compared + nets_of(when) + [net for line in reach for net in nets_of(line)]):
        stop(FAILED, f"FAIL, a net of the case's header is not in {NAME}")

    lines = ["module bound_top ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {port}" for port, width in inputs))
    lines += [
        ");",
        "  reg [3:0] cycles = 4'd0;",
        f"  always @(posedge {CLOCK}) if (cycles != 4'd15) cycles <= cycles + 4'd1;",
        f"  always @* if (cycles < 4'd{RESET_CYCLES}) assume(!{RESET});",
    ]
    for copy in COPIES:
        lines += [f"  wire [{width - 1}:0] {wire(copy, port)};" for port, width in outputs]
        connections = [f"    .{port}({port})" for port, _ in inputs]
        connections += [f"    .\\{port} ({wire(copy, port)})" for port, _ in outputs]
        lines += [f"  {copy} u_{copy} (", ",\n".join(connections), "  );"]
    condition = in_copy("gold", when) if when else "1'b1"
    for port in compared or names:
        lines.append(f"  always @* if ({condition}) assert({wire('gold', port)} == {wire('gate', port)});")
    for line in reach:
        lines.append(f"  always @* cover({in_copy('gold', line)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sby_job(mode, depth, engine):
    return (f"[options]\nmode {mode}\ndepth {depth}\n\n[engines]\n{engine}\n\n"
            "[script]\nread_rtlil bound.il\nprep -top bound_top\n\n[files]\nbound.il\n")


def main():
    global NAME
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="sed edit with its header")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    case = Path(args.case)
    NAME = case.stem
    if not case.is_file():
        stop(FAILED, f"FAIL, missing case {case}")

    # read the header
    file_line, top_line, bound_line = header(case, "file"), header(case, "module"), header(case, "bound")
    if len(file_line) != 1 or len(top_line) != 1 or len(bound_line) != 1 or not bound_line[0].isdigit():
        stop(FAILED, "FAIL, the case needs one file:, module: and bound: line")
    top, depth = top_line[0], int(bound_line[0])
    compared = " ".join(header(case, "compare")).split()
    when = " && ".join(f"({line})" for line in header(case, "when"))
    reach = header(case, "reach")
    watched = sorted(set(compared + nets_of(when) + [net for line in reach for net in nets_of(line)]))

    # check the inputs
    rtl = [Path(path).resolve() for path in args.rtl]
    for path in rtl:
        if not path.is_file():
            stop(FAILED, f"FAIL, missing input {path}")
    target = Path(file_line[0]).resolve()
    if target not in rtl:
        stop(FAILED, f"FAIL, {file_line[0]} is not among the RTL files")
    library = Path(os.environ.get("PLATFORM_DIR", "")) / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not library.is_file():
        stop(FAILED, f"FAIL, no cell library at {library}; make exports PLATFORM_DIR from tools/flow.mk")

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "edited").mkdir(parents=True)
    say(f"working in {work}")

    # write the edited copy, which must differ from the file
    edited = work / "edited" / target.name
    with open(edited, "w") as handle:
        if subprocess.run(["sed", "-f", str(case), str(target)], stdout=handle).returncode != 0:
            stop(FAILED, "FAIL, the edit did not run")
    if edited.read_text() == target.read_text():
        stop(FAILED, f"FAIL, the edit leaves {file_line[0]} unchanged")
    say(f"{file_line[0]} edited, {top} elaborated as gold from the RTL and as gate from the edited copy")
    edited_rtl = [edited if path == target else path for path in rtl]

    # elaborate both copies
    (work / "pair.ys").write_text(elaborate(top, rtl, edited_rtl, library, watched))
    if run(["yosys", "-q", "-l", "pair.log", "pair.ys"], work / "pair.out", work) != 0:
        stop(FAILED, f"FAIL, the RTL did not elaborate, see {work}/pair.log")
    design = json.loads((work / "pair.json").read_text())
    gates = [ungate(design["modules"][copy], copy) for copy in COPIES]
    (work / "pair_enables.json").write_text(json.dumps(design))
    (work / "bound_top.sv").write_text(wrapper(design, compared, when, reach))
    say(f"{gates[0]} and {gates[1]} clock gates turned into enables")
    say(f"comparing {', '.join(compared) if compared else 'every output'}{' while ' + when if when else ''}")

    # Start every flop at 0 so both copies begin alike and share their logic until the edit parts
    # them. This is safe only because every flop has an asynchronous reset, which is held first.
    (work / "bound.ys").write_text(
        "read_json pair_enables.json\n"
        "read_verilog -sv -formal bound_top.sv\n"
        "hierarchy -top bound_top\n"
        "proc\n"
        "flatten\n"
        "setundef -zero -init\n"
        "opt -full\n"
        "write_rtlil bound.il\n")
    if run(["yosys", "-q", "-l", "bound.log", "bound.ys"], work / "bound.out", work) != 0:
        stop(FAILED, f"FAIL, no model for the check, see {work}/bound.log")

    # reach every named situation within the bound
    if reach:
        (work / "reach.sby").write_text(sby_job("cover", depth, "smtbmc yices"))
        say(f"reaching {len(reach)} situations within {depth} cycles")
        run(["sby", "-f", "reach.sby"], work / "reach_sby.out", work, args.timeout)
        log = (work / "reach_sby.out").read_text()
        found = re.findall(r"Reached cover statement in step (\d+) at \S+ bound_top\.sv:(\d+)\.", log)
        lines = (work / "bound_top.sv").read_text().splitlines()
        reached = {lines[int(number) - 1]: int(step) for step, number in found}
        for line in reach:
            statement = f"  always @* cover({in_copy('gold', line)});"
            say(f"reach {line}: {'cycle ' + str(reached[statement]) if statement in reached else 'NOT REACHED'}")
        if len(reached) != len(reach):
            stop(FAILED, f"FAIL, a situation of the header is not reached within {depth} cycles")

    # run the bounded check
    (work / "bound.sby").write_text(sby_job("bmc", depth, "abc bmc3"))
    say(f"checking {depth} cycles from a reset of {RESET_CYCLES} cycles")
    code = run(["sby", "-f", "bound.sby"], work / "bound_sby.out", work, args.timeout)
    status_file = work / "bound" / "status"
    status = status_file.read_text().split() if status_file.is_file() else []
    verdict = status[0] if status else ""
    log = (work / "bound_sby.out").read_text()
    if verdict == "PASS" and code == 0:
        stop(EQUAL, f"EQUAL for {depth} cycles: no compared net differs within the bound")
    if verdict == "FAIL":
        steps = re.findall(r"failed assertion .* step (\d+)", log)
        traces = sorted((work / "bound").glob("engine_*/*.vcd"))
        say(f"trace {traces[0] if traces else 'not written'}")
        stop(DIFFERENT, f"DIFFERENT at cycle {steps[-1] if steps else '?'} of {depth}")
    stop(NO_ANSWER if verdict in ("UNKNOWN", "TIMEOUT") else FAILED,
         f"{'NO ANSWER' if verdict in ('UNKNOWN', 'TIMEOUT') else 'FAIL'} (status {verdict or 'none'}, "
         f"exit {code}), see {work}/bound_sby.out")


if __name__ == "__main__":
    main()
