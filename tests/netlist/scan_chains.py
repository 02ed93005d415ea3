#!/usr/bin/env python3
"""Scan chains of the gate netlists."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
SCAN_CELL = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_?\d*")
INVERTER = re.compile(r"sg13g2_inv_\d+")

# each chain and the clock port that shifts it
BEAM_CHAINS = 4
TOP_CHAINS = {4: "clk_core", 5: "ebus_clk", 6: "spi_sck"}
CHAINS = BEAM_CHAINS + len(TOP_CHAINS)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.drivers = {}
        self.aliases = {}


def parse_net(tokens, position):
    """Read one net reference; returns (name, next position)."""
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "".join(tokens[position:end + 1])
        position = end + 1
    return name, position


def parse_connection(tokens, position):
    """Read a pin's connection up to its closing parenthesis."""
    nets = []
    depth = 0
    while True:
        token = tokens[position]
        if token == ")" and depth == 0:
            return nets, position + 1
        if token == "{":
            depth += 1
            position += 1
        elif token == "}":
            depth -= 1
            position += 1
        elif token == ",":
            position += 1
        else:
            net, position = parse_net(tokens, position)
            nets.append(net)


def parse(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output"):
            end = tokens.index(";", position)
            names = [name for name in tokens[position + 1:end] if re.match(r"[A-Za-z_\\]", name)]
            (module.inputs if token == "input" else module.outputs).update(names)
            position = end + 1
        elif token == "assign":
            target, position = parse_net(tokens, position + 1)
            if tokens[position] != "=":
                raise SystemExit(f"{path}: cannot read the assign to {target}")
            source, position = parse_net(tokens, position + 1)
            module.aliases[target] = source
            position = tokens.index(";", position) + 1
        elif token in ("inout", "wire", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
        elif module is not None and position + 2 < len(tokens) and tokens[position + 2] == "(":
            instance = Instance(token, tokens[position + 1])
            position += 3
            while tokens[position] == ".":
                pin = tokens[position + 1]
                nets, position = parse_connection(tokens, position + 3)
                instance.pins[pin] = nets
                if tokens[position] == ",":
                    position += 1
            position = tokens.index(";", position) + 1
            module.instances.append(instance)
        else:
            position += 1
    for module in modules.values():
        for instance in module.instances:
            for pin in ("X", "Y", "GCLK", "p2c"):
                for net in instance.pins.get(pin, []):
                    module.drivers[net] = instance
    return modules


def clock_root(module, net):
    """Follow a clock net back to a module input; returns (port, inverted)."""
    inverted = False
    for _ in range(200):
        port = net.split("[")[0]
        if port in module.inputs:
            return port, inverted
        if net in module.aliases:
            net = module.aliases[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            raise SystemExit(f"{module.name}: clock net {net} has no driver")
        if BUFFER.fullmatch(driver.cell):
            net = driver.pins["A"][0]
        elif INVERTER.fullmatch(driver.cell):
            net = driver.pins["A"][0]
            inverted = not inverted
        elif driver.cell == "sg13g2_slgcp_1":
            net = driver.pins["CLK"][0]
        elif driver.cell == "sg13g2_IOPadIn":
            net = driver.pins["pad"][0]
        else:
            raise SystemExit(f"{module.name}: clock net {net} driven by {driver.cell} {driver.name}")
    raise SystemExit(f"{module.name}: clock net {net} does not reach a port")


class Chain:
    def __init__(self, number, clock):
        self.number = number
        self.clock = clock
        self.top_cells = []
        self.block_cells = 0
        self.inverted = False
        self.places = []

    @property
    def length(self):
        return len(self.top_cells) + self.block_cells


def load_map(module):
    """Each net's loads that a scan path can pass through or end on."""
    loads = {}
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            for net in nets:
                loads.setdefault(net, []).append((instance, pin))
    for target, source in module.aliases.items():
        loads.setdefault(source, []).append((None, target))
    return loads


def follow(loads, net, inverted, tail, seen=None):
    """Where a scan signal on a net goes next, through buffers and inverters.

    The tail is the chain's output port or output pad. Returns a list of (kind, instance or port,
    inverted), kind being cell, block, pad or port.
    """
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    stops = []
    if net == tail:
        stops.append(("port", net, inverted))
    for instance, pin in loads.get(net, []):
        if instance is None:
            stops += follow(loads, pin, inverted, tail, seen)
        elif pin == "SCD" and SCAN_CELL.fullmatch(instance.cell):
            stops.append(("cell", instance, inverted))
        elif pin == "A" and BUFFER.fullmatch(instance.cell):
            stops += follow(loads, instance.pins["X"][0], inverted, tail, seen)
        elif pin == "A" and INVERTER.fullmatch(instance.cell):
            stops += follow(loads, instance.pins["Y"][0], not inverted, tail, seen)
        elif pin == "scan_in" and instance.cell == "dbf_beam":
            stops.append(("block", instance, inverted))
        elif pin == "c2p" and instance is tail:
            stops.append(("pad", instance, inverted))
    return stops


def walk(module, loads, chain, net, tail, block=None):
    """Follow a chain from a net to its end; returns the end stop."""
    visited = set()
    while True:
        stops = follow(loads, net, chain.inverted, tail)
        if len(stops) != 1:
            where = "ends" if not stops else f"splits {len(stops)} ways"
            raise SystemExit(f"{module.name}: chain {chain.number} {where} at net {net} "
                             f"after {chain.length} cells")
        kind, item, chain.inverted = stops[0]
        if kind == "cell":
            if item.name in visited:
                raise SystemExit(f"{module.name}: chain {chain.number} loops at {item.name}")
            visited.add(item.name)
            chain.places.append((chain.length, chain.inverted))
            chain.top_cells.append(item)
            net = item.pins["Q"][0]
        elif kind == "block" and block is not None:
            chain.block_cells += block.length
            chain.inverted ^= block.inverted
            net = item.pins["scan_out"][0]
        else:
            return kind, item


def pad_on(module, cell_prefix, port):
    """The pad cell on a port."""
    for instance in module.instances:
        if instance.cell.startswith(cell_prefix) and instance.pins.get("pad") == [port]:
            return instance
    raise SystemExit(f"{module.name}: no pad on {port}")


def check_clocks(module, chain):
    for cell in chain.top_cells:
        port, _ = clock_root(module, cell.pins["CLK"][0])
        if port != chain.clock:
            raise SystemExit(f"{module.name}: chain {chain.number} holds {cell.name}, clocked from {port}")


def count_scan_cells(module):
    return sum(1 for instance in module.instances if SCAN_CELL.fullmatch(instance.cell))


def trace(chip_path, beam_path):
    """Every chain of the chip, followed cell by cell from its scan_in pad to its scan_out pad."""
    beam = parse(beam_path)["dbf_beam"]
    chip = parse(chip_path)["dbf_chip"]

    # the beam's own chain, port to port
    beam_chain = Chain("in the block", "clk_core")
    kind, end = walk(beam, load_map(beam), beam_chain, "scan_in", "scan_out")
    if (kind, end) != ("port", "scan_out"):
        raise SystemExit(f"dbf_beam: chain ends on {kind} {end}, not on scan_out")
    check_clocks(beam, beam_chain)
    beam_total = count_scan_cells(beam)
    if beam_chain.length != beam_total:
        raise SystemExit(f"dbf_beam: chain holds {beam_chain.length} of {beam_total} scan cells")

    # the seven chip chains, pad to pad
    loads = load_map(chip)
    chains = {}
    for number in range(CHAINS):
        chain = Chain(number, TOP_CHAINS.get(number, "clk_core"))
        head = pad_on(chip, "sg13g2_IOPadIn", f"scan_in[{number}]")
        tail = pad_on(chip, "sg13g2_IOPadOut", f"scan_out[{number}]")
        kind, end = walk(chip, loads, chain, head.pins["p2c"][0], tail, beam_chain)
        if end is not tail:
            name = end.name if kind != "port" else end
            raise SystemExit(f"dbf_chip: chain {number} ends on {kind} {name}, not on {tail.name}")
        if number < BEAM_CHAINS and chain.block_cells != beam_chain.length:
            raise SystemExit(f"dbf_chip: chain {number} does not pass through exactly one beam")
        if number >= BEAM_CHAINS and chain.block_cells:
            raise SystemExit(f"dbf_chip: chain {number} passes through a beam")
        chains[number] = chain

    # every top scan cell on exactly one chain, in its own clock
    on_chains = 0
    names = set()
    for chain in chains.values():
        check_clocks(chip, chain)
        on_chains += len(chain.top_cells)
        names.update(cell.name for cell in chain.top_cells)
    chip_total = count_scan_cells(chip)
    if on_chains != chip_total or len(names) != on_chains:
        raise SystemExit(f"dbf_chip: chains hold {on_chains} cells ({len(names)} different) "
                         f"of {chip_total} scan cells")
    return chains


def statement_span(text, cell):
    """Start and end of one instance statement in netlist text."""
    match = re.search(re.escape(cell.cell) + r"\s+" + re.escape(cell.name) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"{cell.name}: instance not found")
    return match.start(), text.index(";", match.start())


def scan_input_text(text, cell):
    start, end = statement_span(text, cell)
    found = re.findall(r"\.SCD\(([^)]*)\)", text[start:end])
    if len(found) != 1:
        raise SystemExit(f"{cell.name}: no single SCD connection")
    return found[0]


def edit_scan_input(text, cell, connection):
    """Set the SCD connection of one instance in netlist text."""
    scan_input_text(text, cell)
    start, end = statement_span(text, cell)
    statement = re.sub(r"\.SCD\([^)]*\)", lambda _: f".SCD({connection})", text[start:end])
    return text[:start] + statement + text[end:]


def top_chain_cells(chip_path, beam_path, chain, position, count):
    chains = trace(chip_path, beam_path)
    if chain not in TOP_CHAINS:
        raise SystemExit(f"chain {chain} is not a top chain")
    cells = chains[chain].top_cells
    if position + count > len(cells):
        raise SystemExit(f"chain {chain} has {len(cells)} cells, no cell {position + count - 1}")
    return cells[position:position + count]


def cut(chip_path, beam_path, out_path, chain, position):
    """Copy the chip netlist with the scan input of one top-chain cell left open."""
    victim, = top_chain_cells(chip_path, beam_path, chain, position, 1)
    text = Path(chip_path).read_text()
    Path(out_path).write_text(edit_scan_input(text, victim, ""))
    return f"opened SCD of {victim.name} (was {victim.pins['SCD'][0]})"


def bypass(chip_path, beam_path, out_path, chain, position):
    """Copy the chip netlist with one top-chain cell left out of the shift path."""
    skipped, follower = top_chain_cells(chip_path, beam_path, chain, position, 2)
    text = Path(chip_path).read_text()
    connection = scan_input_text(text, skipped)
    Path(out_path).write_text(edit_scan_input(text, follower, connection))
    return f"{follower.name} shifts from the scan input of {skipped.name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    count = commands.add_parser("lengths", help="print each chain's length and polarity")
    count.add_argument("chip")
    count.add_argument("beam")
    for name, text in (("cut", "open one cell's scan input"), ("bypass", "take one cell out of its chain")):
        edit = commands.add_parser(name, help=f"write a chip netlist copy with {text}")
        edit.add_argument("chip")
        edit.add_argument("beam")
        edit.add_argument("out")
        edit.add_argument("chain", type=int, choices=sorted(TOP_CHAINS))
        edit.add_argument("position", type=int, help="cell position along the chain, 0 next to scan_in")
    arguments = parser.parse_args()

    if arguments.command == "lengths":
        for number, chain in trace(arguments.chip, arguments.beam).items():
            print(f"{number} {chain.length} {'inverted' if chain.inverted else 'true'}")
    else:
        action = cut if arguments.command == "cut" else bypass
        print(action(arguments.chip, arguments.beam, arguments.out, arguments.chain, arguments.position))
    return 0


if __name__ == "__main__":
    sys.exit(main())
