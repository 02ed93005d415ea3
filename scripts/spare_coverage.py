#!/usr/bin/env python3
"""Spare coverage of a synthesized change"""

import argparse
import collections
import math
import re
import sys

OUTPUTS_WITHOUT_LIBERTY = {"p2c"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Liberty: pin directions, registers and clock gates
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', body[pin.end():])
                if pin.group(2) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {
                "pins": pins,
                "functions": functions,
                "register": re.search(r'\b(ff|latch)\s*\(', body) is not None,
                "gate": "clock_gating_integrated_cell" in body,
            }
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def is_output(cells, master, pin):
    if master in cells:
        return cells[master]["pins"].get(pin) == "output"
    return pin in OUTPUTS_WITHOUT_LIBERTY


# structural Verilog: instances and their pin nets
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+|)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.strip()] = (master, pins)
    if not instances:
        raise InputError(f"no cell instances in {path}")
    return instances


def register_key(name):
    return name.replace("\\", "").split("$")[0].strip()


def state_pins(cells, master):
    """Inputs that a register or clock gate samples, and whether the cell is one."""
    info = cells.get(master, {})
    if info.get("register"):
        return [pin for pin in ("D", "SCD", "SCE") if pin in info["pins"]]
    if info.get("gate"):
        return [pin for pin in ("GATE", "SCE") if pin in info["pins"]]
    return None


COMPILED = {}


def evaluate(expression, values, mask):
    """Value of a Liberty function over bit vectors of patterns."""
    if expression not in COMPILED:
        python = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", python)
        COMPILED[expression] = compile(python, expression, "eval")
    return eval(COMPILED[expression], {"values": values}) & mask


class Netlist:
    def __init__(self, cells, path, samples):
        self.cells = cells
        self.instances = read_netlist(path)
        self.mask = 0
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net and is_output(cells, master, pin):
                    self.drivers[net] = (name, pin)
        self.states = {register_key(name): name for name, (master, _) in self.instances.items()
                       if state_pins(cells, master) is not None}

    def source_value(self, key, random_values):
        return random_values[key]

    def net_value(self, net, values, random_values):
        """Value of a net, with registers, clock gates and ports as random sources."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = self.mask
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                values[current] = self.source_value("port " + current, random_values)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.instances[name]
            if state_pins(self.cells, master) is not None:
                value = self.source_value("state " + register_key(name), random_values)
                values[current] = (~value & self.mask) if pin == "Q_N" else value
                stack.pop()
                continue
            inputs = [net for input_pin, net in pins.items()
                      if net and not is_output(self.cells, master, input_pin)]
            pending = [net for net in inputs if net not in values]
            if pending:
                stack.extend(pending)
                continue
            function = self.cells.get(master, {}).get("functions", {}).get(pin)
            if function is None:
                raise InputError(f"no function for {master}/{pin}")
            pin_values = {input_pin: values[net] for input_pin, net in pins.items()
                          if net and not is_output(self.cells, master, input_pin)}
            values[current] = evaluate(function, pin_values, self.mask)
            stack.pop()
        return values[net]

    def next_state(self, key, values, random_values):
        master, pins = self.instances[self.states[key]]
        return tuple(self.net_value(pins[pin], values, random_values) if pins.get(pin) else None
                     for pin in state_pins(self.cells, master))

    def support(self, key):
        """Registers, clock gates and ports that a register's next state reads."""
        master, pins = self.instances[self.states[key]]
        stack = [pins[pin] for pin in state_pins(self.cells, master) if pins.get(pin)]
        seen = set()
        sources = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'[bh][01]", net):
                continue
            driver = self.drivers.get(net)
            if driver is None:
                sources.add("port " + net)
                continue
            driver_master, driver_pins = self.instances[driver[0]]
            if state_pins(self.cells, driver_master) is not None:
                sources.add("state " + register_key(driver[0]))
                continue
            stack.extend(net for pin, net in driver_pins.items()
                         if net and not is_output(self.cells, driver_master, pin))
        return sources

    def cone(self, key):
        """Cells of the logic ahead of a register or clock gate, buffers left out."""
        master, pins = self.instances[self.states[key]]
        stack = [pins[pin] for pin in state_pins(self.cells, master) if pins.get(pin)]
        seen = set()
        while stack:
            driver = self.drivers.get(stack.pop())
            if driver is None or driver[0] in seen:
                continue
            name = driver[0]
            driver_master, driver_pins = self.instances[name]
            if state_pins(self.cells, driver_master) is not None:
                continue
            seen.add(name)
            stack.extend(net for pin, net in driver_pins.items()
                         if net and not is_output(self.cells, driver_master, pin))
        return {name for name in seen if not family(self.instances[name][0]).startswith("buf")}


def source_patterns(sources, exhaustive_limit, samples, seed):
    """Every pattern of a small support, or biased random ones of a large one."""
    import random
    sources = sorted(sources)
    if len(sources) <= exhaustive_limit:
        width = 1 << len(sources)
        patterns = {}
        for index, source in enumerate(sources):
            column = ((1 << (1 << index)) - 1) << (1 << index)
            length = 2 << index
            while length < width:
                column |= column << length
                length *= 2
            patterns[source] = column & ((1 << width) - 1)
        return width, patterns, True
    generator = random.Random(seed)
    patterns = {source: 0 for source in sources}
    for sample in range(samples):
        chance = (0.5, 0.9, 0.99, 0.1, 0.01)[sample % 5]
        for source in sources:
            if generator.random() < chance:
                patterns[source] |= 1 << sample
    return samples, patterns, False


def synthesized_change(cells, before_path, after_path, exhaustive_limit=24, samples=4096, seed=1):
    """Registers whose next state differs, and the cells ahead of them in each revision."""
    before = Netlist(cells, before_path, None)
    after = Netlist(cells, after_path, None)
    changed = []
    sampled = 0
    for key in sorted(set(before.states) | set(after.states)):
        if key not in before.states or key not in after.states:
            changed.append(key)
            continue
        sources = before.support(key) | after.support(key)
        width, patterns, exact = source_patterns(sources, exhaustive_limit, samples, seed)
        sampled += not exact
        results = []
        for netlist in (before, after):
            netlist.mask = (1 << width) - 1
            results.append(netlist.next_state(key, {}, patterns))
        if results[0] != results[1]:
            changed.append(key)
    before_cells = set().union(*(before.cone(key) for key in changed if key in before.states))
    after_cells = set().union(*(after.cone(key) for key in changed if key in after.states))
    old = collections.Counter(before.instances[name][0] for name in before_cells)
    new = collections.Counter(after.instances[name][0] for name in after_cells)
    added = collections.Counter(after.instances[after.states[key]][0] for key in changed if key not in before.states)
    compared = len(set(before.states) & set(after.states))
    return changed, old, new, added, compared, sampled


# Every synthesized cell is written as the spare cells that make it, so that the two revisions
# are compared in the cells a fix would use. A form is a list of (spare kind, count).
FORMS = {
    "inv": [("inv", 1)],
    "buf": [("buf", 1)],
    "dlygate4sd1": [("buf", 1)],
    "dlygate4sd2": [("buf", 1)],
    "dlygate4sd3": [("buf", 1)],
    "nand2": [("nand2", 1)],
    "nand3": [("nand3", 1)],
    "nand4": [("nand4", 1)],
    "nor2": [("nor2", 1)],
    "nor3": [("nor3", 1)],
    "nor4": [("nor4", 1)],
    "and2": [("nand2", 1), ("inv", 1)],
    "and3": [("nand3", 1), ("inv", 1)],
    "and4": [("nand4", 1), ("inv", 1)],
    "or2": [("nor2", 1), ("inv", 1)],
    "or3": [("nor3", 1), ("inv", 1)],
    "or4": [("nor4", 1), ("inv", 1)],
    "nand2b": [("nand2", 1), ("inv", 1)],
    "nand3b": [("nand3", 1), ("inv", 1)],
    "nor2b": [("nor2", 1), ("inv", 1)],
    "xor2": [("xor2", 1)],
    "xnor2": [("xor2", 1), ("inv", 1)],
    "mux2": [("mux2", 1)],
    "mux4": [("mux2", 3)],
    # !(A1 A2 + B1) = NOR2(INV(NAND2(A1, A2)), B1)
    "a21oi": [("nand2", 1), ("inv", 1), ("nor2", 1)],
    # A1 A2 + B1 = NAND2(NAND2(A1, A2), INV(B1))
    "a21o": [("nand2", 2), ("inv", 1)],
    # !(A1 A2 + B1 B2) = INV(NAND2(NAND2(A1, A2), NAND2(B1, B2)))
    "a22oi": [("nand2", 3), ("inv", 1)],
    # !(A1 A2 + B1 B2 + C1) = NOR2(NAND2(NAND2(A1, A2), NAND2(B1, B2)), C1)
    "a221oi": [("nand2", 3), ("nor2", 1)],
    # !((A1 + A2) B1) = NAND2(INV(NOR2(A1, A2)), B1)
    "o21ai": [("nor2", 1), ("inv", 1), ("nand2", 1)],
    "tiehi": [("tiehi", 1)],
    "tielo": [("tielo", 1)],
}

# the spare kind of each master that a group holds
SPARE_KINDS = {
    "nand2": "nand2", "nand3": "nand3", "nand4": "nand4",
    "nor2": "nor2", "nor3": "nor3", "nor4": "nor4",
    "inv": "inv", "buf": "buf", "xor2": "xor2", "mux2": "mux2",
    "tiehi": "tiehi", "tielo": "tielo",
}

GATE_KINDS = ["nand4", "nand3", "nand2", "nor4", "nor3", "nor2", "inv", "xor2", "mux2", "buf"]


def family(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def spare_cells(counter, cells):
    """Write a count of synthesized masters as spare kinds; registers count as flops."""
    kinds = collections.Counter()
    for master, count in counter.items():
        if cells.get(master, {}).get("register"):
            kinds["flop"] += count
            continue
        form = FORMS.get(family(master))
        if form is None:
            raise InputError(f"no spare form for {master}")
        for kind, per_cell in form:
            kinds[kind] += per_cell * count
    return kinds


# A NAND or NOR of n inputs serves one need of the same function with k <= n inputs, its spare
# inputs tied to the value that does not control it (high for NAND, low for NOR). A left-over
# NAND or NOR serves as an inverter the same way. One spare serves one need, and a NAND is never
# taken for a NOR, an AND or an OR.
def inputs_of(kind):
    return int(kind[-1])


def shortfall(need, have):
    """Kinds of the need that the spares cannot serve, with the number missing."""
    free = collections.Counter(have)
    missing = collections.Counter()
    for function in ("nand", "nor"):
        needs = sorted((kind for kind in need if kind.startswith(function) and kind[-1].isdigit()),
                       key=inputs_of, reverse=True)
        for kind in needs:
            for _ in range(need[kind]):
                sizes = sorted(spare for spare in free
                               if spare.startswith(function) and spare[-1].isdigit()
                               and free[spare] > 0 and inputs_of(spare) >= inputs_of(kind))
                sizes.sort(key=inputs_of)
                if sizes:
                    free[sizes[0]] -= 1
                else:
                    missing[kind] += 1
    for _ in range(need.get("inv", 0)):
        stand_ins = ["inv"] + sorted((spare for spare in free if spare[:3] in ("nan", "nor") and free[spare] > 0),
                                     key=inputs_of)
        taken = next((spare for spare in stand_ins if free[spare] > 0), None)
        if taken:
            free[taken] -= 1
        else:
            missing["inv"] += 1
    for kind in need:
        if kind == "inv" or kind.startswith(("nand", "nor")):
            continue
        if need[kind] > free[kind]:
            missing[kind] += need[kind] - free[kind]
    return missing


# DEF: components with their places, and the pins of every net
def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no NETS section")
    nets = {}
    pins = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        body = match.group(2).split("+")[0]
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[net] = connections
        for connection in connections:
            pins[connection] = net
    if not components:
        raise InputError(f"{path} has no placed components")
    return {"components": components, "nets": nets, "pins": pins}


def driver_of(design, cells, net):
    for inst, pin in design["nets"].get(net, ()):
        if inst == "PIN":
            return ("PIN", pin)
        master = design["components"].get(inst, ("",))[0]
        if is_output(cells, master, pin):
            return (inst, pin)
    return None


def clock_root(design, cells, net):
    """Follow a clock net back through buffers, inverters and clock gates to its driver."""
    for _ in range(64):
        driver = driver_of(design, cells, net)
        if driver is None or driver[0] == "PIN":
            return driver
        inst, pin = driver
        master = family(design["components"][inst][0])
        if re.match(r"(buf|inv|dlygate|clkbuf)", master):
            net = design["pins"].get((inst, "A"))
        elif re.match(r"s?lgcp", master):
            net = design["pins"].get((inst, "CLK"))
        else:
            return driver
        if net is None:
            return None
    return None


def root_name(root):
    if root is None:
        return None
    return root[1] if root[0] == "PIN" else f"{root[0]}/{root[1]}"


def output_loads(design, cells, net, depth=8):
    """Pins that a net reaches through buffers."""
    reached = []
    for inst, pin in design["nets"].get(net, ()):
        if inst == "PIN":
            reached.append(("PIN", pin))
            continue
        master = design["components"].get(inst, ("",))[0]
        if is_output(cells, master, pin):
            continue
        reached.append((inst, pin))
        if depth and family(master).startswith("buf"):
            out = design["pins"].get((inst, "X"))
            if out:
                reached += output_loads(design, cells, out, depth - 1)
    return reached


def near(buckets, size, x, y, radius):
    column = int(math.floor(x / size))
    row = int(math.floor(y / size))
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for item in buckets.get((column + dx, row + dy), ()):
                if math.hypot(item[1] - x, item[2] - y) <= radius:
                    yield item


def bucket(items, size):
    buckets = collections.defaultdict(list)
    for item in items:
        buckets[(int(math.floor(item[1] / size)), int(math.floor(item[2] / size)))].append(item)
    return buckets


def describe(counter):
    return ", ".join(f"{kind} {counter[kind]}" for kind in sorted(counter) if counter[kind]) or "none"


def check_level(name, path, clocks, buses, cells, need, flop_need, radius):
    """Coverage of one level. Returns the number of registers short of spares."""
    print(f"spare coverage: {name}: reading {path}")
    design = read_def(path)
    components = design["components"]
    clock_of_root = {source: clock for clock, source in clocks}

    def clock_at(inst):
        for pin in ("CLK", "GATE", "GATE_N"):
            net = design["pins"].get((inst, pin))
            if net:
                return clock_of_root.get(root_name(clock_root(design, cells, net)), "unknown")
        return "unknown"

    # registers by clock, and the output bus registers by the pads they reach
    registers = []
    spares = []
    for inst, (master, x, y) in components.items():
        if inst.startswith("spare_"):
            spares.append((inst, x, y, master))
        elif cells.get(master, {}).get("register"):
            registers.append([inst, x, y, clock_at(inst)])
    if not registers:
        raise InputError(f"{path} has no registers")
    for bus, clock, prefix in buses:
        count = 0
        for register in registers:
            outputs = [design["pins"].get((register[0], pin)) for pin in ("Q", "Q_N")]
            reached = [load for net in outputs if net for load in output_loads(design, cells, net)]
            if any(load[0].startswith(prefix) for load in reached):
                if register[3] != clock:
                    print(f"FAIL {name} register {register[0]}: drives {prefix}* on {register[3]}, not {clock}")
                register[3] = bus
                count += 1
        print(f"spare coverage: {name}: {count} registers drive {prefix}* pads, counted as {bus} on {clock}")
    domains = collections.Counter(register[3] for register in registers)
    print(f"spare coverage: {name}: {len(registers)} registers ({describe(domains)})")
    if domains.get("unknown"):
        raise InputError(f"{name}: {domains['unknown']} registers on no listed clock")
    clock_of_domain = {clock: clock for clock, _ in clocks}
    clock_of_domain.update({bus: clock for bus, clock, _ in buses})

    # spare cells by kind, flops by clock
    groups = collections.defaultdict(list)
    items = []
    for inst, x, y, master in spares:
        match = re.match(r"spare_(\d+)_", inst)
        group = match.group(1) if match else "?"
        if cells.get(master, {}).get("register"):
            kind = "flop " + clock_at(inst)
        else:
            kind = SPARE_KINDS.get(family(master))
            if kind is None:
                raise InputError(f"{name}: spare {inst} is a {master}, which no rule serves")
        groups[group].append((kind, x, y))
        items.append((kind, x, y, group))
    print(f"spare coverage: {name}: {len(spares)} spare cells in {len(groups)} groups")

    # each group against the need on its own
    for group in sorted(groups, key=lambda text: int(text) if text.isdigit() else -1):
        members = groups[group]
        kinds = collections.Counter(kind for kind, _, _ in members if not kind.startswith("flop"))
        flops = collections.Counter(kind[5:] for kind, _, _ in members if kind.startswith("flop"))
        x = sum(member[1] for member in members) / len(members)
        y = sum(member[2] for member in members) / len(members)
        alone = "covers the need alone" if not shortfall(need, kinds) else f"alone short of {describe(shortfall(need, kinds))}"
        print(f"spare coverage: {name} group {group} at ({x:.0f}, {y:.0f}): {describe(kinds)}; "
              f"flops {describe(flops)}; {alone}")

    # every register against the spares within reach
    size = radius
    buckets = bucket(items, size)
    short = 0
    memo = {}
    worst = {}
    for register, x, y, domain in registers:
        reach = list(near(buckets, size, x, y, radius))
        kinds = collections.Counter(item[0] for item in reach if not item[0].startswith("flop"))
        flops = sum(1 for item in reach if item[0] == "flop " + clock_of_domain[domain])
        key = tuple(sorted(kinds.items()))
        if key not in memo:
            memo[key] = shortfall(need, kinds)
        missing = collections.Counter(memo[key])
        if flops < flop_need:
            missing["flop " + clock_of_domain[domain]] = flop_need - flops
        groups_near = len({item[3] for item in reach})
        worst[domain] = min(worst.get(domain, (99, "")), (groups_near, register))
        if missing:
            short += 1
            if short <= 10:
                print(f"FAIL {name} register {register} ({domain}) at ({x:.1f}, {y:.1f}): "
                      f"short of {describe(missing)} within {radius:g} um")
    for domain in sorted(domains):
        count, register = worst[domain]
        print(f"spare coverage: {name} {domain}: {domains[domain]} registers, "
              f"fewest groups in reach {count} (at {register})")

    # the reset of a spare flop's clock within reach
    resets = collections.defaultdict(list)
    for register, x, y, domain in registers:
        net = design["pins"].get((register, "RESET_B"))
        driver = driver_of(design, cells, net) if net else None
        if driver and driver[0] != "PIN" and family(components[driver[0]][0]).startswith("tie"):
            continue
        if net:
            resets[clock_of_domain[domain]].append((register, x, y))
    short_registers = short
    for clock in sorted({kind[5:] for kind, _, _, _ in items if kind.startswith("flop")}):
        if clock == "unknown":
            count = sum(1 for item in items if item[0] == "flop unknown")
            print(f"FAIL {name} spare flops: {count} on no listed clock")
            short += 1
            continue
        farthest = 0.0
        for kind, x, y, group in items:
            if kind != "flop " + clock:
                continue
            nearest = min((math.hypot(rx - x, ry - y) for _, rx, ry in resets[clock]), default=math.inf)
            farthest = max(farthest, nearest)
        verdict = "PASS" if farthest <= radius else "FAIL"
        if farthest > radius:
            short += 1
        print(f"{verdict} {name} {clock} spare flops: a register reset of {clock} within {farthest:.1f} um of each "
              f"(at most {radius:g})")
    if short_registers > 10:
        print(f"FAIL {name}: {short_registers - 10} more registers short")
    print(f"spare coverage: {name}: {len(registers) - short_registers} of {len(registers)} registers covered")
    return short, len(registers)


def main():
    parser = argparse.ArgumentParser(description="Spare cells within reach of every register against a synthesized change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="netlist of the module before the change")
    parser.add_argument("--after", required=True, help="netlist of the module after the change")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "CLOCKS"),
                        help="a placed level and its clocks as 'name source ...'")
    parser.add_argument("--bus", nargs=4, action="append", default=[], metavar=("LEVEL", "NAME", "CLOCK", "PREFIX"),
                        help="registers that drive pads named PREFIX*, a domain on CLOCK")
    parser.add_argument("--radius", type=float, default=150.0)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        print(f"spare coverage: comparing {arguments.before} with {arguments.after}")
        changed, old, new, added, compared, sampled = synthesized_change(cells, arguments.before, arguments.after)
        print(f"spare coverage: {len(changed)} of {compared} registers and clock gates change their next state "
              f"({compared - sampled} compared over every input pattern, {sampled} over random ones)")
        if not changed:
            raise InputError("the two netlists give the same next state everywhere")
        print(f"spare coverage: changed: {' '.join(changed[:20])}{' ...' if len(changed) > 20 else ''}")
        for master in sorted(set(old) | set(new)):
            print(f"spare coverage:   {master:18s} {old[master]:4d} -> {new[master]:4d}")
        before_kinds = spare_cells(old, cells)
        after_kinds = spare_cells(new, cells)
        need = collections.Counter({kind: after_kinds[kind] - before_kinds[kind] for kind in after_kinds
                                    if after_kinds[kind] > before_kinds[kind] and kind != "flop"})
        flop_need = max(1, sum(added.values()))
        print(f"spare coverage: as spare cells {describe(before_kinds)} -> {describe(after_kinds)}")
        print(f"spare coverage: need within {arguments.radius:g} um of every register: {describe(need)}, "
              f"and {flop_need} spare flop on the register's own clock")

        short = 0
        total = 0
        for name, path, clock_text in arguments.level:
            words = clock_text.split()
            if len(words) % 2 or not words:
                raise InputError(f"{name}: clocks '{clock_text}' are not pairs of name and source")
            clocks = list(zip(words[0::2], words[1::2]))
            buses = [(bus, clock, prefix) for level, bus, clock, prefix in arguments.bus if level == name]
            level_short, level_total = check_level(name, path, clocks, buses, cells, need, flop_need, arguments.radius)
            short += level_short
            total += level_total
    except InputError as error:
        print(f"spare coverage: FAIL, {error}")
        return 2
    if short:
        print(f"spare coverage: FAIL, {short} shortfalls among {total} registers")
        return 1
    print(f"spare coverage: PASS, every one of {total} registers has the change's cells and a flop of its own "
          f"clock within {arguments.radius:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
